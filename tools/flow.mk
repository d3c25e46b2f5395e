SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
DRAW := openroad

THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
DRAW_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
EQUIVALENCE := tools/equivalence.sh
EQCHECK_WALL := 3600
SIMULATE := tools/simulate.sh
COUNT_INSTANCES := tools/count_instances.tcl
ROUTED_REPAIR := tools/routed_repair.tcl
HOLD_REPAIR := tools/hold_repair.tcl

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := R L SL

SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TT_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
FF_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
SDC_DIR := /opt/signoff

# The kit's thin cells are barred at every step, as its own flow does, to
# keep pin access clear. Synthesis also leaves out the scan flops (swapped in
# after the floorplan), the flop that has no scan twin, the negative-edge
# flops and the latches.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(KIT_DONT_USE) SDF* DFFHQx4* DFFLQ* DHL* DLL*

export THREADS SDC_DIR EQCHECK_WALL

# messages that the fault checks of the flow look for
MSG_UNMATCHED := STA-0366
MSG_PLACEMENT := DPL-
MSG_FAST_ARCS := STA-1122
MSG_MODEL_PINS := STA-3792
MSG_SCENES := STA-1556
MSG_GRID := PSM-
MSG_NOT_EQUAL := not proved
