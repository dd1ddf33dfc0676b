#!/usr/bin/env bash
# runs every CI step, goes on past a failure, and fails at the end if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}


# The proofs take about ten minutes on two threads, so they run beside the
# other steps and are collected at the end.
make formal formal-selftest > build/ci/formal_run.log 2>&1 &
formal_pid=$!
finish_formal() {
  wait "$formal_pid"
  local status=$?
  cat build/ci/formal_run.log
  return $status
}

# reference model and its vectors
step model python3 -m pytest -q -p no:cacheprovider tests/test_model.py
step vectors bash -c 'rm -rf build/ci/cases && python3 tests/gen_cases.py --out build/ci/cases && diff -r build/ci/cases tests/cases'

# specification lock, design description, testbench and mutants
step signoff_top signoff run signoff/vfa_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.top
step signoff_tile signoff run signoff/vfa_tile.toml --only lock,design,bench,mutants --out build/signoff/ci.tile

# release 1.2's top: the patched copies of the RTL and testbench
step eco_top bash -c 'make eco-src eco-bench-selftest && signoff run signoff/vfa_top_eco.toml --only lock,design,bench --out build/signoff/ci.top_eco'

# the 950 MHz grade: its sources with the bench's hclk offset, and both levels' descriptions
step grade_950 bash -c 'make grade-src grade-bench-selftest && signoff run signoff/vfa_tile_950.toml --only lock,design --out build/signoff/ci.tile_950 && signoff run signoff/vfa_top_950.toml --only lock,design --out build/signoff/ci.top_950'

# tile flow through global placement, its equivalence with the RTL, and its floorplan and scan targets
step tile_place make tile-place
step tile_equiv make tile-equiv tile-equiv-selftest
step tile_check make tile-check
step top_check make top-check top-check-selftest TILE_VIEW_SOURCE=build/tile/2_place.odb
step check_selftest make check-selftest
step inputs make inputs inputs-selftest INPUTS_STAGE=2_place TILE_VIEW_SOURCE=build/tile/2_place.odb
step bumps make bumps-check bumps-check-selftest BUMPS_DEF=build/top/pnr/2_place.def TILE_VIEW_SOURCE=build/tile/2_place.odb

# constraints and taps before routing; the top is held to the placed tile's views, so CI routes nothing
step tile_early make tile-early
step top_early make top-early TILE_VIEW_SOURCE=build/tile/2_place.odb

# four-state reset check, the FLAGS and crossing proofs, and their self-tests
step xcheck make xcheck xcheck-selftest
step formal finish_formal

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
