.PHONY: size-units

# Cells and area by unit, from a synthesis of each level with its units kept
# whole. It serves the size table of the specification only. The flow's own
# netlists stay flat, and the top is built here with the tile as a black box,
# so that no layout is needed.
UNITS := $(B)/synth/units
UNITS_TILE := vfa_add vfa_add_slot vfa_cmp vfa_cvt vfa_tile_decode
UNITS_TOP := vfa_issue vfa_decode vfa_queue vfa_regfile vfa_seq vfa_fold_mux vfa_ahb vfa_ctrl_copy vfa_flags_resp vfa_sync
UNITS_BLOCKS := fakeregfile_64x64 vfa_tile

$(UNITS)/vfa_tile/vfa_tile.v: $(TILE_RTL) constraints/vfa_tile.func.sdc flow/common/platform.mk $(TOOL_FILES)
	$(call run_synth_units,vfa_tile,$(@D),constraints/vfa_tile.func.sdc,$(TILE_RTL),,rst_n,$(UNITS_TILE))

$(UNITS)/vfa_top/vfa_top.v: $(TOP_RTL) constraints/vfa_top.func.sdc flow/common/platform.mk $(TOOL_FILES)
	$(call run_synth_units,vfa_top,$(@D),constraints/vfa_top.func.sdc,$(TOP_RTL),vfa_tile,rst_n ahb_hresetn,$(UNITS_TOP))

# Each row counts the cells of one instance itself, not those of the
# instances below it, so the rows add up to the level. Blocks are macros and
# tiles. A master that is neither a module, a library cell nor a block stops
# the table.
units_table = zcat -f $(LIBS_SS) $(MACRO_LIBS) | awk -v top=$(1) -v blocks='$(UNITS_BLOCKS)' ' \
  function plain(name) { sub(/__[0-9a-f]+.*$$/, "", name); sub(/\$$.*$$/, "", name); return name } \
  function walk(module, path,    i, master, cells, area, boxes) { \
    for (i = 1; i <= count[module]; i++) { \
      master = masters[module, i]; \
      if (master in modules) continue; \
      if (master in block) boxes++; \
      else if (master in cell_area) { cells++; area += cell_area[master] } \
      else if (++failed <= 5) print path "/" names[module, i] ": " master " is no module, library cell or block" > "/dev/stderr"; \
    } \
    printf "%-36s %-16s %7d %10.2f %6d\n", path, plain(module), cells, area, boxes; \
    total_cells += cells; total_area += area; total_boxes += boxes; \
    for (i = 1; i <= count[module]; i++) \
      if (masters[module, i] in modules) walk(masters[module, i], path "/" names[module, i]); \
  } \
  BEGIN { split(blocks, list); for (i in list) block[list[i]] = 1 } \
  FILENAME == "-" && /^[ \t]*cell[ \t]*\(/ { cell = $$0; sub(/^[^(]*\([ \t"]*/, "", cell); sub(/[ \t"]*\).*$$/, "", cell); next } \
  FILENAME == "-" && /^[ \t]*area[ \t]*:/ && cell != "" { value = $$0; sub(/^[^:]*:[ \t]*/, "", value); cell_area[cell] = value + 0; cell = ""; next } \
  FILENAME == "-" { next } \
  /^module / { module = $$2; sub(/\(.*$$/, "", module); modules[module] = 1; next } \
  /^[ \t]+[^ \t]+[ \t]+[^ \t]+[ \t]*\($$/ { count[module]++; masters[module, count[module]] = $$1; names[module, count[module]] = $$2 } \
  END { \
    if (!(top in modules)) { print FILENAME ": no module " top > "/dev/stderr"; exit 1 } \
    print top ", synthesized with its units kept whole"; \
    printf "%-36s %-16s %7s %10s %6s\n", "instance", "module", "cells", "area_um2", "blocks"; \
    walk(top, top); \
    printf "%-36s %-16s %7d %10.2f %6d\n", "all", "", total_cells, total_area, total_boxes; \
    if (failed) print failed " cells of unknown masters" > "/dev/stderr"; \
    if (failed || total_cells == 0) exit 1 \
  }' - $(2)

$(UNITS)/units.txt: $(UNITS)/vfa_tile/vfa_tile.v $(UNITS)/vfa_top/vfa_top.v
	{ $(call units_table,vfa_tile,$(word 1,$^)) && echo && $(call units_table,vfa_top,$(word 2,$^)); } > $@
	cat $@

size-units: $(UNITS)/units.txt
