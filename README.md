# Upington-VFA

Upington-VFA is the vector floating-point add and convert unit of one CPU core,
built as an ASAP7 hard macro at 850 MHz. It takes one operation a cycle from the
scheduler over a credit interface, with two 512-bit sources and a 64-bit
predicate, and returns a 512-bit result with byte enables and IEEE flags to the
vector register file. Adds and subtracts cover FP64, FP32, FP16 and BF16;
compare, minimum and maximum also cover OCP FP8 E4M3 and E5M2; converts join
adjacent formats and the signed integers; horizontal add, minimum and maximum
fold the eight lanes in a fixed order. The design has two levels: eight copies
of the hardened 64-bit lane tile `vfa_tile` and the top `vfa_top`, which holds
the 64-entry operand buffer in 17 two-port 64x64 macros, the fold muxes, the
credit logic and an AHB-Lite register slave on its own 500 MHz clock.

![top level, placed](doc/images/vfa_top.png)

**Status: not signed off.** Both levels are placed at the real clock; routing
and the full sign-off runs are in progress (see below and `signoff/pending`).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1176 ps (850 MHz) at SS with OCV | tile placed WNS +83.6 ps | R002 |
| sustained rate | 1.0 add a cycle | 1.0 | R004 |
| element-wise latency | at most 8 | 5 | R004 |
| horizontal FP64 / FP32 / FP16 / BF16 / FP8 | 16 / 20 / 24 / 24 / 28 | 13 / 17 / 21 / 21 / 25 | R004 |
| tile aspect | 3.95 to 4.05 | 4.00 (122.04 x 30.51 um) | R002 |
| tile utilization, final routed | 58% | 55.3% at placement | R002 |
| top aspect | 1.65 to 1.75 | 1.70 (192.7 x 328.3 um) | R003 |
| placed cells, all levels | about 197,000 | about 130,000 (8 x 15,328 + top) | R002, R003 |
| SLVT share | at most 28% | 0% (tile), 0% (top) | R001 |

The figures come from the runs recorded in `runs/`, each of which names its
commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` the macro's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the Python reference model, its self-tests, the vector generator and vectors (`tests/cases/`), the reset and scan checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree and routing scripts by level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `runs/` | the run table and the records of deciding runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. `build/` holds every result and is rebuilt from
the committed files.

| command | does |
|---|---|
| `make ci` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks on both levels, the tile through global placement with its equivalence and floorplan checks, early sign-off of both levels, and the four-state reset check |
| `make tile` | tile synthesis, floorplan, placement, views, checks |
| `make top-place` | the top through placement |
| `make checks` | the reset check, the scan shift simulation and their self-tests |
| `make signoff` | every level to GDS and the full sign-off runs |
