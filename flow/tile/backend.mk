.PHONY: tile-cts tile-route tile-final tile-gds tile-signoff tile-backend-clean

# from the clock tree on, hold is repaired at the fast corner beside the slow one
TILE_BACKEND_ENV := $(TILE_ENV) FAST_LIBS='$(LIBS_FF)' CTS_ARGS='$(PNR_CTS_ARGS)'
TILE_BACKEND := $(TILE)/3_cts.odb $(TILE)/4_route.odb $(TILE)/5_final.odb $(TILE)/final.def $(TILE)/final.v

$(TILE_BACKEND): PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)
$(filter-out $(TILE)/3_cts.odb,$(TILE_BACKEND)): PNR_ALLOW += $(PNR_ALLOW_ROUTE)

$(TILE)/cts.sum: $(TILE)/2_place.odb FORCE
	$(call stamp,$< $(TILE_COMMON) constraints/vfa_tile.func.sdc flow/tile/cts.tcl flow/common/report.tcl,$(VT_LIST))

$(TILE)/3_cts.odb: $(TILE)/cts.sum
	$(call run_pnr,$(TILE_BACKEND_ENV) STAGE_IN=$(TILE)/2_place.odb,flow/tile/cts.tcl,$(TILE)/logs/3_cts.log,$(PNR_CHECKS_CTS))

tile-cts: $(TILE)/3_cts.odb

$(TILE)/route.sum: $(TILE)/3_cts.odb FORCE
	$(call stamp,$< $(TILE_COMMON) constraints/vfa_tile.func.sdc flow/tile/route.tcl flow/common/report.tcl,$(VT_LIST))

$(TILE)/4_route.odb: $(TILE)/route.sum
	$(call run_pnr,$(TILE_BACKEND_ENV) STAGE_IN=$(TILE)/3_cts.odb,flow/tile/route.tcl,$(TILE)/logs/4_route.log,$(PNR_CHECKS_ROUTE))

tile-route: $(TILE)/4_route.odb

$(TILE)/final.sum: $(TILE)/4_route.odb FORCE
	$(call stamp,$< $(TILE_COMMON) constraints/vfa_tile.func.sdc flow/tile/finish.tcl flow/common/report.tcl,$(VT_LIST))

$(TILE)/5_final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/final.sum
	$(call run_pnr,$(TILE_BACKEND_ENV) STAGE_IN=$(TILE)/4_route.odb,flow/tile/finish.tcl,$(TILE)/logs/5_final.log,$(PNR_CHECKS_FINAL))

tile-final: $(TILE)/5_final.odb

# GDS, streamed by KLayout from the final DEF with the platform's layer map and
# the cells kept as instances. The technology file is written beside the DEF,
# since its LEF paths count from the DEF's folder. A via or cell that KLayout
# can't find is only a warning, so any warning fails the step but the one on
# database units: the DEF's 1 nm grid is a multiple of the platform's 0.25 nm.
TILE_GDS_CELLS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt $(TILE_GDS_CELLS) flow/common/gds_strip_dates.py
	klayout -zz -rd design_name=vfa_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files='$(TILE_GDS_CELLS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/5_gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/logs/5_gds.log; exit 1; }
	@if grep -v 'DEF UNITS does not match reader DBU' $(TILE)/logs/5_gds.log | grep -q -i -E 'error|warning'; then \
	  grep -i -E 'error|warning' $(TILE)/logs/5_gds.log | head -n 20; exit 1; fi
	python3 flow/common/gds_strip_dates.py $@

tile-gds: $(TILE)/final.gds

tile: tile-gds

# the whole sign-off run of the routed tile
tile-signoff: $(TILE)/final.gds $(TILE)/final.def
	signoff run signoff/vfa_tile.toml --out $(B)/signoff/vfa_tile

tile-backend-clean:
	rm -rf $(TILE)/final.* $(TILE)/klayout.lyt $(TILE)/vfa_tile.*.spef $(TILE)/cts.sum $(TILE)/route.sum $(TILE)/final.sum

clean: tile-backend-clean
