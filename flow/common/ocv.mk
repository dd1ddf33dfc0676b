# Timing views whose setup and hold checks carry the derate's share of the
# block's own paths behind each input (plan, "Release 1.4"). The plain view
# is written first, in the same session, by the level's own views script.
OCV_SCRIPTS := flow/common/ocv_views.tcl flow/common/ocv_lib.py
corner_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(1) environment, $(2) corner, $(3) folder, $(4) cell, $(5) new view
define ocv_view
@mkdir -p $(3)/ocv
$(call run_pnr,$(1) VIEW_CORNER=$(2) VIEW_LIB=$(3)/ocv/$(4).plain.$(2).lib VIEW_SHARES=$(3)/ocv/$(4).shares.$(2).txt,flow/common/ocv_views.tcl,$(3)/logs/ocv.$(2).log,$(PNR_CHECKS_VIEWS))
python3 flow/common/ocv_lib.py $(3)/ocv/$(4).plain.$(2).lib $(3)/ocv/$(4).shares.$(2).txt $(5)
endef
