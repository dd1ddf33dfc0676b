FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first gives flops, taps and clock buffers
VT_LIST ?= R L
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# liberty by corner
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib

RC_TCL := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# flops map to DFFHQN so that each has a scan twin; the fractional sizes and
# scan flops stay out of synthesis as in the platform
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RC_TCL TRACKS_TCL PNR_DONT_USE
