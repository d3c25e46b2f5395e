TOP_DIR := build/vrf_top
TOP_SDC ?= constraints/vrf_top.func.sdc
TOP_SHIFT_SDC ?= constraints/vrf_top.shift.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth/vrf_top.v

# the slice as a hard block
TOP_SLICE_LEF ?= $(SLICE_DIR)/views/vrf_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/views/vrf_slice_ss.lib
TOP_SLICE_LIB_FF ?= $(SLICE_DIR)/views/vrf_slice_ff.lib

# cells that no layout step may add
TOP_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DHL* DLL*

# floorplan: port register columns, channels, outer strips and spine in um
TOP_PORT_COLUMN := 13.0
TOP_CHANNEL := 8.0
TOP_STRIP := 14.0
TOP_SPINE := 50.0
TOP_KEEPOUT := 20.0
TOP_BUMP_PITCH := 50.0
TOP_HALO := 1.08
TOP_TAP_DISTANCE := 25
TOP_TAP_CELL := TAPCELL_ASAP7_75t_R

# power grid: width, spacing, pitch and offset of each strap pair, and the
# width and length of the M9 landing under each bump
# The top's own M5 stands three times as dense as at first: its routed
# top with straps 5.4 um apart dropped 1.34% on VDD at a clock gate in the
# die's south-east corner, most of it in the cell rails and their single-cut
# stacks to M5 under the port columns and strips.
TOP_PDN_M5 := 0.12 0.072 1.8 0.3
TOP_PDN_M6 = $(SLICE_PDN_M6)
TOP_PDN_M7 := 0.544 0.224 2.7 2.0
TOP_PDN_M8 := 1.6 1.0 5.2 1.0
TOP_LANDING := 1.6 30.0

# Pins on the south edge go on M3, because the M5 straps of the top's own
# grid run out to the die edge there.
TOP_PIN_LAYER_HORIZONTAL := M4
TOP_PIN_LAYER_VERTICAL := M3

# scan
TOP_SCAN_EXCLUDE := *sync*
TOP_SCAN_COLUMN := 4.0
TOP_LOCKUP_CELL := DLLx1_ASAP7_75t_R

# placement
TOP_PLACE_DENSITY := 0.6
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# Drop estimate for sizing the grid, at the typical supply. The slice figure
# stands until the slice's own power run gives one.
TOP_SLICE_POWER_MW := 6.0
TOP_ACTIVITY := 0.2
TOP_SUPPLY_VOLTS := 0.70

TOP_ENV = DESIGN=vrf_top FLOW_DIR=flow/top OUT_DIR=$(TOP_DIR) \
  LIBS="$(SS_LIBS) $(TOP_SLICE_LIB)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
  RC_TCL=$(RC_TCL) MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl SDC=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
  DONT_USE="$(TOP_DONT_USE)" MSG_NOTES="$(MSG_FAST_ARCS) $(MSG_MODEL_PINS) $(MSG_SCENES)"

TOP_SETUP := flow/top/setup.tcl

.PHONY: flat-top-fault hold-estimates-top flat-endpoints floorplan-top place-top picture-top picture-route-top ir-top check-floorplan-top check-floorplan-fault-top cts-top hold-sources-top repair-top grt-top route-top antenna-top fill-top flat-top flat-classes slice-input-arrivals gds-top-alone gds-top

# floorplan, power grid, pins and scan flops
$(TOP_DIR)/2_1_floorplan.stamp: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/top/floorplan.tcl \
	  "$(TOP_DONT_USE)" $(TOP_PORT_COLUMN) $(TOP_CHANNEL) $(TOP_STRIP) $(TOP_SPINE) \
	  $(TOP_KEEPOUT) $(TOP_BUMP_PITCH) $(TOP_HALO) $(TOP_TAP_DISTANCE) $(TOP_TAP_CELL)

$(TOP_DIR)/2_2_pdn.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/pdn.tcl "$(TOP_PDN_M5)" "$(TOP_PDN_M6)" "$(TOP_PDN_M7)" "$(TOP_PDN_M8)" \
	  "$(TOP_LANDING)" $(TOP_BUMP_PITCH)

$(TOP_DIR)/2_3_pins.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/pins.tcl $(TOP_PIN_LAYER_HORIZONTAL) $(TOP_PIN_LAYER_VERTICAL)

$(TOP_DIR)/2_4_scan.stamp: $(TOP_DIR)/2_3_pins.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/scan.tcl "$(TOP_SCAN_EXCLUDE)"

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.stamp
	rm -f $@
	env $(TOP_ENV) PORT_COLUMN=$(TOP_PORT_COLUMN) CHANNEL=$(TOP_CHANNEL) STRIP=$(TOP_STRIP) SPINE=$(TOP_SPINE) \
	  KEEPOUT=$(TOP_KEEPOUT) BUMP_PITCH=$(TOP_BUMP_PITCH) HALO=$(TOP_HALO) \
	  TAP_DISTANCE=$(TOP_TAP_DISTANCE) TAP_CELL=$(TOP_TAP_CELL) \
	  $(PNR) $(PNR_FLAGS) flow/top/floorplan.tcl > $(TOP_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_1_floorplan.log; exit 1; }
	cat $(TOP_DIR)/floorplan.txt

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_2_pdn.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_1_floorplan.odb PDN_M5="$(TOP_PDN_M5)" PDN_M6="$(TOP_PDN_M6)" \
	  PDN_M7="$(TOP_PDN_M7)" PDN_M8="$(TOP_PDN_M8)" LANDING="$(TOP_LANDING)" BUMP_PITCH=$(TOP_BUMP_PITCH) \
	  $(PNR) $(PNR_FLAGS) flow/top/pdn.tcl > $(TOP_DIR)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_2_pdn.log; exit 1; }

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_3_pins.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_2_pdn.odb PIN_LAYER_HORIZONTAL=$(TOP_PIN_LAYER_HORIZONTAL) \
	  PIN_LAYER_VERTICAL=$(TOP_PIN_LAYER_VERTICAL) \
	  $(PNR) $(PNR_FLAGS) flow/top/pins.tcl > $(TOP_DIR)/2_3_pins.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_3_pins.log; exit 1; }

$(TOP_DIR)/2_4_scan.odb: $(TOP_DIR)/2_4_scan.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_3_pins.odb SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	  $(PNR) $(PNR_FLAGS) flow/top/scan.tcl > $(TOP_DIR)/2_4_scan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_4_scan.log; exit 1; }
	grep "scan flops swapped" $(TOP_DIR)/2_4_scan.log

floorplan-top: $(TOP_DIR)/2_4_scan.odb

# placement
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_4_scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/top/place.tcl "$(TOP_DONT_USE)" flow/top/stitch.tcl \
	  $(TOP_PLACE_DENSITY) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SCAN_COLUMN) $(TOP_LOCKUP_CELL)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_4_scan.odb PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  SCAN_COLUMN=$(TOP_SCAN_COLUMN) LOCKUP_CELL=$(TOP_LOCKUP_CELL) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  $(PNR) $(PNR_FLAGS) flow/top/place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/3_place.log; exit 1; }
	cat $(TOP_DIR)/3_place.summary

place-top: $(TOP_DIR)/3_place.odb

# drop estimate on the placed top
$(TOP_DIR)/ir.stamp: $(TOP_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SETUP) flow/top/ir_estimate.tcl $(TOP_SLICE_POWER_MW) $(TOP_ACTIVITY) \
	  $(TOP_SUPPLY_VOLTS) "$(TOP_LANDING)"

$(TOP_DIR)/ir.log: $(TOP_DIR)/ir.stamp
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/3_place.odb SLICE_POWER_MW=$(TOP_SLICE_POWER_MW) TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  SUPPLY_VOLTS=$(TOP_SUPPLY_VOLTS) LANDING="$(TOP_LANDING)" \
	  $(PNR) $(PNR_FLAGS) flow/top/ir_estimate.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -A9 "IR report" $@

ir-top: $(TOP_DIR)/ir.log

picture-top: $(TOP_DIR)/3_place.png
picture-route-top: $(TOP_DIR)/5_3_fill.png

$(TOP_DIR)/3_place.png $(TOP_DIR)/5_3_fill.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.odb
	env QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
	  DEF=$(TOP_DIR)/$*.def IMAGE=$@ \
	  $(DRAW) $(DRAW_FLAGS) flow/top/image.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# Each stage from the tree on is judged in four sessions, one for each mode
# and corner, with only that corner loaded.
define top_judge
	for run in "func $(TOP_SDC) ss" "func $(TOP_SDC) ff" "shift $(TOP_SHIFT_SDC) ss" "shift $(TOP_SHIFT_SDC) ff"; do \
	  set -- $$run; \
	  if [ $$3 = ss ]; then libs="$(SS_LIBS) $(TOP_SLICE_LIB)"; slice=$(TOP_SLICE_LIB); \
	  else libs="$(FF_LIBS) $(TOP_SLICE_LIB_FF)"; slice=$(TOP_SLICE_LIB_FF); fi; \
	  env $(TOP_ENV) IN_DB=$(TOP_DIR)/$(1).odb LIBS="$$libs" SLICE_LIB=$$slice SDC=$$2 MODE=$$1 CORNER=$$3 STAGE=$(1) \
	    PARASITICS=$(2) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PNR) $(PNR_FLAGS) flow/top/report.tcl > $(TOP_DIR)/$(1).$$1.$$3.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/$(1).$$1.$$3.log; exit 1; }; \
	done
	@for file in $(TOP_DIR)/$(1).*.summary; do echo "$$file"; head -11 $$file; done
endef

# clock tree: own trunk and H of column taps, then the builder below the taps
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
TOP_CLOCK_ROOT := BUFx12f_ASAP7_75t_R
TOP_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_R
TOP_CLOCK_WIRE_LAYER := M5
TOP_CLOCK_MAX_SKEW := 20
TOP_TRUNK_STEP := 43
TOP_BAR_CLEARANCE := 4.0
TOP_CLOCK_PORT_LEAD := 60
# west port registers from the mean arrival at SS, once their gates move up
TOP_PORT_GATE_GAP := 30
# Largest leaf cluster below the column taps, as sinks and span in um. With
# the builder's own clusters the tree took 177 buffers on one build and 292
# on the next, which differed only in the slice's view, and the larger tree
# cost the top's own cells 0.5 mW at 1.2 GHz (run record Release 1.2).
TOP_CLOCK_CLUSTER := 30 80

$(TOP_DIR)/4_1_cts.stamp: $(TOP_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/top/cts.tcl "$(TOP_DONT_USE)" "$(TOP_CLOCK_BUFFERS)" $(TOP_CLOCK_ROOT) \
	  $(TOP_CLOCK_DELAY_CELL) $(TOP_CLOCK_WIRE_LAYER) $(TOP_CLOCK_MAX_SKEW) $(TOP_TRUNK_STEP) $(TOP_BAR_CLEARANCE) \
	  $(TOP_CLOCK_PORT_LEAD) $(TOP_PORT_GATE_GAP) "$(TOP_CLOCK_CLUSTER)" $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/4_1_cts.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/3_place.odb SLICE_LIB=$(TOP_SLICE_LIB) CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
	  CLOCK_ROOT=$(TOP_CLOCK_ROOT) CLOCK_DELAY_CELL=$(TOP_CLOCK_DELAY_CELL) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
	  CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) TRUNK_STEP=$(TOP_TRUNK_STEP) BAR_CLEARANCE=$(TOP_BAR_CLEARANCE) CLOCK_PORT_LEAD=$(TOP_CLOCK_PORT_LEAD) \
	  PORT_GATE_GAP=$(TOP_PORT_GATE_GAP) CLOCK_CLUSTER="$(TOP_CLOCK_CLUSTER)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(PNR) $(PNR_FLAGS) flow/top/cts.tcl > $(TOP_DIR)/4_1_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/4_1_cts.log; exit 1; }
	cat $(TOP_DIR)/4_1_cts.summary
	$(call top_judge,4_1_cts,placement)

cts-top: $(TOP_DIR)/4_1_cts.odb

# hold cells of the routed top by path class, with the clock arrivals and
# data delays of each class at FF, and each class's shortfall in its parts
TOP_HOLD_INPUT_CLASSES := west_port,scan_input,reset,scan_enable
HOLD_LISTED_SLACK := 60
hold-sources-top: $(TOP_DIR)/5_3_fill.odb flow/top/hold_sources.tcl flow/hold/trace.tcl flow/hold/hold_sources.py
	env $(TOP_REPAIR_ENV) IN_DB=$(TOP_DIR)/5_3_fill.odb PARASITICS=extracted RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN_ROUTED) \
	  LISTED_SLACK=$(HOLD_LISTED_SLACK) OUT=$(TOP_DIR)/hold_sources.tsv $(PNR) $(PNR_FLAGS) flow/top/hold_sources.tcl > $(TOP_DIR)/hold_sources.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/hold_sources.log; exit 1; }
	python3 flow/hold/hold_sources.py $(TOP_DIR)/hold_sources.tsv --stage repair=$(TOP_DIR)/4_2_repair.def \
	  --stage grt=$(TOP_DIR)/5_1_grt.def --stage route=$(TOP_DIR)/5_2_route.def > $(TOP_DIR)/hold_sources.txt
	python3 flow/hold/hold_sources.py $(TOP_DIR)/hold_sources.tsv --split --margin $(TOP_ROUTED_HOLD_MARGIN) \
	  --input-margin $(TOP_INPUT_HOLD_MARGIN_ROUTED) --input-classes $(TOP_HOLD_INPUT_CLASSES) > $(TOP_DIR)/hold_split.txt
	cat $(TOP_DIR)/hold_sources.txt $(TOP_DIR)/hold_split.txt

# the routed top timed again with the repair's own estimates, placement and
# global route, to set the margins of the stages before routing
hold-estimates-top: $(TOP_DIR)/5_3_fill.odb flow/top/hold_sources.tcl flow/hold/trace.tcl
	for parasitics in placement global_routing; do \
	  env $(TOP_REPAIR_ENV) IN_DB=$(TOP_DIR)/5_3_fill.odb PARASITICS=$$parasitics LISTED_SLACK=$(HOLD_LISTED_SLACK) \
	    INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN_ROUTED) \
	    OUT=$(TOP_DIR)/hold_sources.$$parasitics.tsv $(PNR) $(PNR_FLAGS) flow/top/hold_sources.tcl \
	    > $(TOP_DIR)/hold_sources.$$parasitics.log 2>&1 || { tail -20 $(TOP_DIR)/hold_sources.$$parasitics.log; exit 1; }; \
	done

# timing repair after the tree: setup and hold in both modes, with the slow
# and fast corners loaded together
# Hold margins go by path class (record Hold trace of release 1.2). The
# inputs that the top's port budgets time (the west ports, the core chain
# inputs, and in shift the reset and the scan enable) end routed at 7 ps:
# sign-off and flat timing read them at most 1.8 ps below the flow's routed
# figure, and sign-off reads up to 5 ps either side of the flow. The stages
# before routing aim at the same 7 ps. Their estimates read these inputs
# from 2.6 ps below to 7.1 ps above the routed figure, and the routed repair
# tops up a chain that routing leaves short, with a buffer or two, where
# padding for the estimate would leave every chain longer. The other classes
# keep 5 ps before routing and 3 ps routed, against at most 2.6 ps between
# the flow and sign-off. Each input margin comes on top of the stage's hold
# margin.
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 5
TOP_INPUT_HOLD_MARGIN_PLACED := 2
TOP_INPUT_HOLD_MARGIN_GLOBAL := 2
TOP_INPUT_HOLD_MARGIN_ROUTED := 4
TOP_REPAIR_ENV = $(TOP_ENV) FAST_LIBS="$(FF_LIBS) $(TOP_SLICE_LIB_FF)" SHIFT_SDC=$(TOP_SHIFT_SDC) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_REPAIR=$(HOLD_REPAIR)

$(TOP_DIR)/4_2_repair.stamp: $(TOP_DIR)/4_1_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SLICE_LIB_FF) $(TOP_SETUP) flow/top/repair.tcl "$(TOP_DONT_USE)" $(HOLD_REPAIR) "$(FF_LIBS)" \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_INPUT_HOLD_MARGIN_PLACED) $(TOP_CLOCK_WIRE_LAYER)

$(TOP_DIR)/4_2_repair.odb: $(TOP_DIR)/4_2_repair.stamp
	rm -f $@
	env $(TOP_REPAIR_ENV) IN_DB=$(TOP_DIR)/4_1_cts.odb INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN_PLACED) \
	  $(PNR) $(PNR_FLAGS) flow/top/repair.tcl > $(TOP_DIR)/4_2_repair.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/4_2_repair.log; exit 1; }
	$(call top_judge,4_2_repair,placement)

repair-top: $(TOP_DIR)/4_2_repair.odb

# global route, with repair on the routes
$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/4_2_repair.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SETUP) flow/top/grt.tcl "$(TOP_DONT_USE)" $(HOLD_REPAIR) "$(FF_LIBS)" \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_INPUT_HOLD_MARGIN_GLOBAL) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.stamp
	rm -f $@
	env $(TOP_REPAIR_ENV) IN_DB=$(TOP_DIR)/4_2_repair.odb INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN_GLOBAL) \
	  $(PNR) $(PNR_FLAGS) flow/top/grt.tcl > $(TOP_DIR)/5_1_grt.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/5_1_grt.log; exit 1; }
	$(call top_judge,5_1_grt,global)

grt-top: $(TOP_DIR)/5_1_grt.odb

# detailed route, and repair on extracted wires in both modes
# The routed repair stops at its setup margin, and sign-off reads up to 5 ps
# either side of the flow's own figure, so a margin of 3 ps left one build
# at +2.7 ps in sign-off where the same flow had given +23.7 ps.
TOP_ROUTED_SETUP_MARGIN := 20
TOP_ROUTED_HOLD_MARGIN := 3

$(TOP_DIR)/5_2_route.stamp: $(TOP_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SETUP) flow/top/route.tcl "$(TOP_DONT_USE)" $(ROUTED_REPAIR) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) \
	  $(TOP_ROUTED_SETUP_MARGIN) $(TOP_ROUTED_HOLD_MARGIN) $(TOP_INPUT_HOLD_MARGIN_ROUTED)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.stamp
	rm -f $@
	env $(TOP_REPAIR_ENV) IN_DB=$(TOP_DIR)/5_1_grt.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN_ROUTED) \
	  ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) ROUTED_REPAIR=$(ROUTED_REPAIR) \
	  $(PNR) $(PNR_FLAGS) flow/top/route.tcl > $(TOP_DIR)/5_2_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/5_2_route.log; exit 1; }
	@echo "router violations left: $$(grep -c '^violation type' $(TOP_DIR)/5_2_route.drc.rpt || true)"

route-top: $(TOP_DIR)/5_2_route.odb

# antenna check
$(TOP_DIR)/5_2_route.antenna.rpt: $(TOP_DIR)/5_2_route.odb flow/top/antenna.tcl
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/5_2_route.odb \
	  $(PNR) $(PNR_FLAGS) flow/top/antenna.tcl > $(TOP_DIR)/5_2_antenna.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/5_2_antenna.log; exit 1; }
	grep "antenna violations" $(TOP_DIR)/5_2_antenna.log

antenna-top: $(TOP_DIR)/5_2_route.antenna.rpt

# filler cells, and the final timing on extracted wires
TOP_FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(TOP_DIR)/5_3_fill.stamp: $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.antenna.rpt FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/fill.tcl "$(TOP_FILL_CELLS)"

$(TOP_DIR)/5_3_fill.odb: $(TOP_DIR)/5_3_fill.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/5_2_route.odb FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(PNR) $(PNR_FLAGS) flow/top/fill.tcl > $(TOP_DIR)/5_3_fill.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/5_3_fill.log; exit 1; }
	$(call top_judge,5_3_fill,extracted)

fill-top: $(TOP_DIR)/5_3_fill.odb

# flat timing of the filled top with the slices' own routed netlists and
# parasitics, in one session for each mode and corner
TOP_FLAT := $(TOP_DIR)/flat
TOP_SLICE_DB ?= $(SLICE_DIR)/5_3_fill.odb

$(TOP_FLAT)/vrf_slice.spef: $(TOP_SLICE_DB) flow/top/flat_parasitics.tcl
	mkdir -p $(TOP_FLAT)
	env IN_DB=$(TOP_SLICE_DB) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ NETLIST_OUT=$(TOP_FLAT)/vrf_slice.v \
	  $(PNR) $(PNR_FLAGS) flow/top/flat_parasitics.tcl > $(TOP_FLAT)/slice_parasitics.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_FLAT)/slice_parasitics.log; exit 1; }

$(TOP_FLAT)/vrf_top.spef: $(TOP_DIR)/5_3_fill.odb flow/top/flat_parasitics.tcl
	mkdir -p $(TOP_FLAT)
	env IN_DB=$(TOP_DIR)/5_3_fill.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$@ NETLIST_OUT=$(TOP_FLAT)/vrf_top.v \
	  $(PNR) $(PNR_FLAGS) flow/top/flat_parasitics.tcl > $(TOP_FLAT)/top_parasitics.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_FLAT)/top_parasitics.log; exit 1; }

# Flat timing is run at both speed grades, one session for each grade, mode
# and corner.
FLAT_GRADES := 1300 1200
FLAT_RUNS := func.ss func.ff shift.ss shift.ff
FLAT_SLICE_SPEF = $(TOP_FLAT)/vrf_slice.spef

define flat_sessions
	for grade in $(FLAT_GRADES); do for run in $(FLAT_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  if [ $$mode = func ]; then sdc=$(TOP_SDC); else sdc=$(TOP_SHIFT_SDC); fi; \
	  if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  mkdir -p $(2)/$$grade; \
	  env GRADE=$$grade LIBS="$$libs" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SLICE_NETLIST=$(TOP_FLAT)/vrf_slice.v \
	    TOP_NETLIST=$(TOP_FLAT)/vrf_top.v TOP_SPEF=$(TOP_FLAT)/vrf_top.spef SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    SDC=$$sdc OUT_DIR=$(2)/$$grade MODE=$$mode CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) $(1) > $(2)/$$grade/$$(basename $(1) .tcl).$$run.log 2>&1 \
	    || { tail -20 $(2)/$$grade/$$(basename $(1) .tcl).$$run.log; exit 1; }; \
	done; done
endef

FLAT_JUDGE = python3 flow/top/flat_judge.py

flat-top: $(TOP_FLAT)/vrf_slice.spef $(TOP_FLAT)/vrf_top.spef flow/top/flat.tcl flow/top/flat_load.tcl flow/top/flat_judge.py
	rm -f $(TOP_FLAT)/*/flat.*.summary $(TOP_FLAT)/*/flat.*.worst.rpt
	$(call flat_sessions,flow/top/flat.tcl,$(TOP_FLAT))
	@for file in $(TOP_FLAT)/*/flat.*.summary; do echo "$$file"; cat $$file; done
	$(FLAT_JUDGE) --dir $(TOP_FLAT) --grades "$(FLAT_GRADES)" --runs "$(FLAT_RUNS)"

# The judgement must fail on slices whose clock root net has a hundred times
# its resistance, which delays their registers' clock past setup at SS and
# hold at FF, on a session without a summary and on a line it cannot read.
FLAT_FAULTS := $(TOP_FLAT)/faults

flat-top-fault: FLAT_GRADES := 1300
flat-top-fault: FLAT_RUNS := func.ss func.ff
flat-top-fault: FLAT_SLICE_SPEF = $(FLAT_FAULTS)/vrf_slice.spef
flat-top-fault: $(TOP_FLAT)/vrf_slice.spef $(TOP_FLAT)/vrf_top.spef flow/top/flat.tcl flow/top/flat_load.tcl \
  flow/top/flat_judge.py tests/cases/flat_clock_root_resistance.py
	rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	python3 tests/cases/flat_clock_root_resistance.py 100 $(TOP_FLAT)/vrf_slice.spef $(FLAT_SLICE_SPEF)
	$(call flat_sessions,flow/top/flat.tcl,$(FLAT_FAULTS))
	! $(FLAT_JUDGE) --dir $(FLAT_FAULTS) --grades 1300 --runs "func.ss func.ff" > $(FLAT_FAULTS)/late.log
	grep "^FAIL grade 1300, func at SS: setup worst slack -" $(FLAT_FAULTS)/late.log
	grep "^FAIL grade 1300, func at FF: hold worst slack -" $(FLAT_FAULTS)/late.log
	grep -q "^  Startpoint: " $(FLAT_FAULTS)/late.log
	! $(FLAT_JUDGE) --dir $(FLAT_FAULTS) --grades 1300 --runs "func.ff shift.ff" > $(FLAT_FAULTS)/missing.log
	grep "^FAIL grade 1300, shift at FF: summary .*: missing" $(FLAT_FAULTS)/missing.log
	mkdir -p $(FLAT_FAULTS)/unparsed/1300
	sed 's/^hold_wns_ps /hold_wns /' $(FLAT_FAULTS)/1300/flat.func.ff.summary > $(FLAT_FAULTS)/unparsed/1300/flat.func.ff.summary
	! $(FLAT_JUDGE) --dir $(FLAT_FAULTS)/unparsed --grades 1300 --runs func.ff > $(FLAT_FAULTS)/unparsed.log
	grep "^FAIL grade 1300, func at FF: summary .*: line 3 not understood" $(FLAT_FAULTS)/unparsed.log
	@echo "flat timing faults: 3 of 3 failed with their own message"

# worst path of each class in flat timing, with its clocks and wires
FLAT_CLASSES := $(TOP_FLAT)/classes

flat-classes: $(TOP_FLAT)/vrf_slice.spef $(TOP_FLAT)/vrf_top.spef flow/top/flat_classes.tcl flow/top/flat_load.tcl \
  flow/top/flat_classes.py
	$(call flat_sessions,flow/top/flat_classes.tcl,$(FLAT_CLASSES))
	for grade in $(FLAT_GRADES); do \
	  $(PYTHON_EXE) flow/top/flat_classes.py $(FLAT_CLASSES)/$$grade > $(FLAT_CLASSES)/$$grade/classes.txt || exit 1; \
	done
	cat $(FLAT_CLASSES)/*/classes.txt

# every early endpoint under the listed slack in flat timing at FF
flat-endpoints: FLAT_RUNS := func.ff shift.ff
flat-endpoints: FLAT_GRADES := 1300
flat-endpoints: export LISTED_SLACK := $(HOLD_LISTED_SLACK)
flat-endpoints: $(TOP_FLAT)/vrf_slice.spef $(TOP_FLAT)/vrf_top.spef flow/top/flat_endpoints.tcl flow/top/flat_load.tcl
	$(call flat_sessions,flow/top/flat_endpoints.tcl,$(TOP_FLAT)/endpoints)
	wc -l $(TOP_FLAT)/endpoints/1300/endpoints.*.tsv

# earliest arrival at each group of slice inputs at FF, against which the
# slices' minimum input budgets are judged
slice-input-arrivals: FLAT_RUNS := func.ff shift.ff
slice-input-arrivals: FLAT_GRADES := 1300
slice-input-arrivals: $(TOP_FLAT)/vrf_slice.spef $(TOP_FLAT)/vrf_top.spef flow/top/slice_input_arrivals.tcl flow/top/flat_load.tcl
	$(call flat_sessions,flow/top/slice_input_arrivals.tcl,$(TOP_FLAT)/slice_inputs)
	cat $(TOP_FLAT)/slice_inputs/1300/slice_inputs.*.txt

# layout stream of the top alone, with the slices as their abstracts, and
# the final stream with the slices' own layouts merged in
TOP_SLICE_GDS ?= $(SLICE_DIR)/6_final.gds
TOP_STREAM = $(PYTHON_EXE) flow/top/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF) --def $(TOP_DIR)/5_3_fill.def --gds $(CELL_GDS) --top vrf_top

$(TOP_DIR)/6_top.gds: $(TOP_DIR)/5_3_fill.odb flow/top/stream.py
	rm -f $@
	$(TOP_STREAM) --abstract vrf_slice --out $@ > $(TOP_DIR)/6_top_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/6_top_gds.log; exit 1; }

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/5_3_fill.odb $(TOP_SLICE_GDS) flow/top/stream.py
	rm -f $@
	$(TOP_STREAM) --block vrf_slice=$(TOP_SLICE_GDS) --out $@ > $(TOP_DIR)/6_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/6_gds.log; exit 1; }

gds-top-alone: $(TOP_DIR)/6_top.gds
gds-top: $(TOP_DIR)/6_final.gds

# floorplan targets of the placed top
TOP_CHECK_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" LEVEL=top \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) BUMP_PITCH=$(TOP_BUMP_PITCH) KEEPOUT=$(TOP_KEEPOUT)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/3_place.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(TOP_DIR)/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL)|passed" $(TOP_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)|passed" $(TOP_DIR)/check_floorplan.log

# the same check must fail on a top whose chain 16 ends in a synchronizer
# flop, on one whose port column has lost its cells, and on one whose
# keep-out has no routing blockage on M5 and M6
TOP_FAULTS := $(TOP_DIR)/faults

check-floorplan-fault-top: $(TOP_DIR)/3_place.odb
	mkdir -p $(TOP_FAULTS)
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/3_place.def OUT_DEF=$(TOP_FAULTS)/chain_synchronizer.def \
	  $(DRAW) $(DRAW_FLAGS) tests/cases/top_chain_synchronizer.tcl > $(TOP_FAULTS)/chain_synchronizer.log 2>&1
	! env $(TOP_CHECK_ENV) DEF=$(TOP_FAULTS)/chain_synchronizer.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(TOP_FAULTS)/check_chain_synchronizer.log 2>&1
	grep "^FAIL synchronizers_out_of_chains" $(TOP_FAULTS)/check_chain_synchronizer.log
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/3_place.def OUT_DEF=$(TOP_FAULTS)/region_emptied.def \
	  $(DRAW) $(DRAW_FLAGS) tests/cases/top_region_emptied.tcl > $(TOP_FAULTS)/region_emptied.log 2>&1
	! env $(TOP_CHECK_ENV) DEF=$(TOP_FAULTS)/region_emptied.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(TOP_FAULTS)/check_region_emptied.log 2>&1
	grep "^FAIL port_regions" $(TOP_FAULTS)/check_region_emptied.log
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/3_place.def OUT_DEF=$(TOP_FAULTS)/keepout_unblocked.def \
	  $(DRAW) $(DRAW_FLAGS) tests/cases/top_keepout_unblocked.tcl > $(TOP_FAULTS)/keepout_unblocked.log 2>&1
	! env $(TOP_CHECK_ENV) DEF=$(TOP_FAULTS)/keepout_unblocked.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(TOP_FAULTS)/check_keepout_unblocked.log 2>&1
	grep "^FAIL keepout_routing: routing blockage missing on M5 M6$$" $(TOP_FAULTS)/check_keepout_unblocked.log
