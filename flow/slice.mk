SLICE_DIR := build/vrf_slice
SLICE_SYNTH_DIR := $(SLICE_DIR)/synth
SLICE_SDC := constraints/vrf_slice.func.sdc
SLICE_SHIFT_SDC := constraints/vrf_slice.shift.sdc
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/vrf_slice.v

# synthesis reads the kit's clock gate in place of the behavioural wrapper
SLICE_SYNTH_RTL := $(patsubst rtl/vrf_clock_gate.sv,flow/cells/vrf_clock_gate.sv,$(SLICE_RTL))

# cells that no layout step may add
SLICE_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DHL* DLL*

# floorplan
# The core was sized at release 1.0 for about 50% utilization at placement
# and 52.6% routed, and is frozen since: 73.44 um a side, 1,360 sites by
# 136 rows. A size given on the command line must keep whole sites and row
# pairs (0.054 um and 0.54 um).
SLICE_CORE_SIZE := 73.44 73.44
# staggered taps 25 um apart in each row keep every cell inside the kit's 30 um
SLICE_TAP_DISTANCE := 25

# power grid: width, spacing, pitch and offset of each strap pair
# The M5 pitch was halved from 5.4 um after a slice whose clock tree grew by
# two levels dropped 0.44% at a leaf buffer, mostly in the rails between the
# M5 stacks, against the slice's share of 0.4%.
SLICE_PDN_M5 := 0.12 0.072 2.7 0.3
SLICE_PDN_M6 := 0.288 0.096 5.4 0.513

# pins
SLICE_PIN_LAYER := M5
SLICE_PIN_DEPTH := 0.3

# scan
SLICE_SCAN_EXCLUDE := *sync*
SLICE_SCAN_COLUMN := 4.0

# placement
SLICE_PLACE_DENSITY := 0.62
SLICE_SIGNAL_LAYERS := M2-M6
SLICE_CLOCK_LAYERS := M4-M6

# register file: the gates matched here and the flops they clock are placed
# before the rest, as rows (one flop row an entry) or blocks, or left to the
# placer (free). The gate and the buffer on each half of an entry are LVT so
# that the time behind an entry gate comes closer to that behind the other gates,
# and the tree needs little padding to balance them.
SLICE_REGFILE_ARRANGEMENT := rows
SLICE_REGFILE_GATES := u_regfile.g_entry*.u_gate*
SLICE_REGFILE_GATE_CELL := ICGx3_ASAP7_75t_L
SLICE_REGFILE_LANE_PORT := rd0_data
SLICE_REGFILE_ROW_PITCH := 3
SLICE_REGFILE_BLOCK_WIDTH := 8
SLICE_REGFILE_HALF_BUFFER := BUFx12f_ASAP7_75t_L
SLICE_REGFILE_SPINE_FANOUT := 10
SLICE_REGFILE_SPINE_BUFFER := BUFx12f_ASAP7_75t_L
SLICE_REGFILE_PORT_BUFFER := BUFx2_ASAP7_75t_R
SLICE_REGFILE_ENV = REGFILE_ARRANGEMENT=$(SLICE_REGFILE_ARRANGEMENT) REGFILE_GATES="$(SLICE_REGFILE_GATES)" \
  REGFILE_GATE_CELL=$(SLICE_REGFILE_GATE_CELL) REGFILE_LANE_PORT=$(SLICE_REGFILE_LANE_PORT) \
  REGFILE_ROW_PITCH=$(SLICE_REGFILE_ROW_PITCH) REGFILE_BLOCK_WIDTH=$(SLICE_REGFILE_BLOCK_WIDTH) \
  REGFILE_HALF_BUFFER=$(SLICE_REGFILE_HALF_BUFFER) REGFILE_SPINE_FANOUT=$(SLICE_REGFILE_SPINE_FANOUT) \
  REGFILE_SPINE_BUFFER=$(SLICE_REGFILE_SPINE_BUFFER) REGFILE_PORT_BUFFER=$(SLICE_REGFILE_PORT_BUFFER)

SLICE_ENV = DESIGN=vrf_slice FLOW_DIR=flow/slice OUT_DIR=$(SLICE_DIR) \
  LIBS="$(SS_LIBS)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" RC_TCL=$(RC_TCL) \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl SDC=$(SLICE_SDC) NETLIST=$(SLICE_NETLIST) \
  DONT_USE="$(SLICE_DONT_USE)" MSG_FAST_ARCS=$(MSG_FAST_ARCS)

STAMP := flow/stamp.sh
SLICE_SETUP := flow/slice/setup.tcl

.PHONY: synth-slice floorplan-slice place-slice equiv-slice equiv-regfile equiv-regfile-fault equiv-regfile-tree equiv-regfile-tree-fault read-paths-slice early-slice picture-slice lint-slice check-faults-slice views-slice cts-slice slice-tree-cores slice-tree-cores-fault repair-slice grt-slice route-slice antenna-slice fill-slice gds-slice check-stream-fault-slice

lint-slice:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module vrf_slice $(SLICE_RTL)

# synthesis
$(SLICE_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SYNTH_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) "$(SS_LIBS)" "$(CELL_LEFS)" "$(SYNTH_DONT_USE)"

$(SLICE_NETLIST): $(SLICE_DIR)/synth.stamp
	rm -rf $(SLICE_SYNTH_DIR) && mkdir -p $(SLICE_SYNTH_DIR)
	env SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES="" SYNTH_RTL="$(SLICE_SYNTH_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	  $(SYNTH) $(SYNTH_SCRIPT) vrf_slice $(SLICE_SYNTH_DIR) > $(SLICE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SLICE_SYNTH_DIR)/synth.log; exit 1; }
	cat $(SLICE_SYNTH_DIR)/summary.txt

synth-slice: $(SLICE_NETLIST)

# floorplan, power grid, pins and scan flops
$(SLICE_DIR)/2_1_floorplan.stamp: $(SLICE_NETLIST) FORCE
	@$(STAMP) $@ $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETUP) flow/slice/floorplan.tcl "$(SLICE_DONT_USE)" \
	  "$(SLICE_CORE_SIZE)" $(SLICE_TAP_DISTANCE)

$(SLICE_DIR)/2_2_pdn.stamp: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/slice/pdn.tcl "$(SLICE_PDN_M5)" "$(SLICE_PDN_M6)"

$(SLICE_DIR)/2_3_pins.stamp: $(SLICE_DIR)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/slice/pins.tcl $(SLICE_PIN_LAYER) $(SLICE_PIN_DEPTH)

$(SLICE_DIR)/2_4_scan.stamp: $(SLICE_DIR)/2_3_pins.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/slice/scan.tcl "$(SLICE_SCAN_EXCLUDE)"

$(SLICE_DIR)/3_place.stamp: $(SLICE_DIR)/2_4_scan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_SETUP) flow/slice/place.tcl "$(SLICE_DONT_USE)" flow/slice/stitch.tcl flow/slice/constraints.tcl \
	  flow/slice/regfile_place.tcl $(SLICE_SCAN_COLUMN) $(SLICE_PLACE_DENSITY) $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS) \
	  $(SLICE_REGFILE_ENV)

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/2_1_floorplan.stamp
	rm -f $@
	env $(SLICE_ENV) CORE_SIZE="$(SLICE_CORE_SIZE)" TAP_DISTANCE=$(SLICE_TAP_DISTANCE) \
	  $(PNR) $(PNR_FLAGS) flow/slice/floorplan.tcl > $(SLICE_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/2_1_floorplan.log; exit 1; }
	cat $(SLICE_DIR)/floorplan.txt

$(SLICE_DIR)/2_2_pdn.odb: $(SLICE_DIR)/2_2_pdn.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/2_1_floorplan.odb PDN_M5="$(SLICE_PDN_M5)" PDN_M6="$(SLICE_PDN_M6)" \
	  $(PNR) $(PNR_FLAGS) flow/slice/pdn.tcl > $(SLICE_DIR)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/2_2_pdn.log; exit 1; }

$(SLICE_DIR)/2_3_pins.odb: $(SLICE_DIR)/2_3_pins.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/2_2_pdn.odb PIN_LAYER=$(SLICE_PIN_LAYER) PIN_DEPTH=$(SLICE_PIN_DEPTH) \
	  $(PNR) $(PNR_FLAGS) flow/slice/pins.tcl > $(SLICE_DIR)/2_3_pins.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/2_3_pins.log; exit 1; }

$(SLICE_DIR)/2_4_scan.odb: $(SLICE_DIR)/2_4_scan.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/2_3_pins.odb SCAN_EXCLUDE="$(SLICE_SCAN_EXCLUDE)" \
	  $(PNR) $(PNR_FLAGS) flow/slice/scan.tcl > $(SLICE_DIR)/2_4_scan.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/2_4_scan.log; exit 1; }

floorplan-slice: $(SLICE_DIR)/2_4_scan.odb

# placement
$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/2_4_scan.odb SCAN_COLUMN=$(SLICE_SCAN_COLUMN) \
	  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
	  $(SLICE_REGFILE_ENV) $(PNR) $(PNR_FLAGS) flow/slice/place.tcl > $(SLICE_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/3_place.log; exit 1; }
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/3_place.odb SDC=$(SLICE_SHIFT_SDC) \
	  $(PNR) $(PNR_FLAGS) flow/slice/constraints.tcl > $(SLICE_DIR)/3_place.shift.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_DIR)/3_place.shift.log; exit 1; }
	cat $(SLICE_DIR)/3_place.summary

place-slice: $(SLICE_DIR)/3_place.odb

# checks on the placed slice
equiv-slice: $(SLICE_DIR)/3_place.odb
	$(EQUIVALENCE) vrf_slice $(SLICE_DIR)/equiv $(SLICE_DIR)/3_place.v $(SLICE_SYNTH_DIR)/stages \
	  "$(SS_LIBS)" "$(SLICE_RTL)" clk "TAPCELL_ASAP7_75t_R"

early-slice: $(SLICE_DIR)/3_place.odb
	signoff run signoff/vrf_slice.toml --early $(SLICE_DIR)/3_place.def

picture-slice: $(SLICE_DIR)/3_place.png

$(SLICE_DIR)/3_place.png: $(SLICE_DIR)/3_place.odb
	env QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" DEF=$(SLICE_DIR)/3_place.def IMAGE=$@ \
	  $(DRAW) $(DRAW_FLAGS) flow/picture.tcl > $(SLICE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }

# Each of the flow's checks is run once on a faulty input and must stop the
# run with its own message.
SLICE_FAULTS := $(SLICE_DIR)/faults

check-faults-slice: $(SLICE_DIR)/3_place.odb
	rm -rf $(SLICE_FAULTS) && mkdir -p $(SLICE_FAULTS)
	! $(MAKE) --no-print-directory SLICE_DIR=$(SLICE_FAULTS)/unconstrained SLICE_SDC=tests/cases/vrf_slice.unconstrained.sdc \
	  $(SLICE_FAULTS)/unconstrained/2_1_floorplan.odb > $(SLICE_FAULTS)/unconstrained.log 2>&1
	grep "check_setup found unconstrained" $(SLICE_FAULTS)/unconstrained/2_1_floorplan.log
	! $(MAKE) --no-print-directory SLICE_DIR=$(SLICE_FAULTS)/unmatched SLICE_SDC=tests/cases/vrf_slice.unmatched.sdc \
	  $(SLICE_FAULTS)/unmatched/2_1_floorplan.odb > $(SLICE_FAULTS)/unmatched.log 2>&1
	grep "$(MSG_UNMATCHED)" $(SLICE_FAULTS)/unmatched/2_1_floorplan.log
	! env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/3_place.odb OUT_DIR=$(SLICE_FAULTS) \
	  $(PNR) $(PNR_FLAGS) tests/cases/overlap_placement.tcl > $(SLICE_FAULTS)/overlap.log 2>&1
	grep "$(MSG_PLACEMENT)" $(SLICE_FAULTS)/overlap.log
	! env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/3_place.odb OUT_DIR=$(SLICE_FAULTS) \
	  $(PNR) $(PNR_FLAGS) tests/cases/open_supply.tcl > $(SLICE_FAULTS)/open_supply.log 2>&1
	grep "supply pins are not connected" $(SLICE_FAULTS)/open_supply.log
	! env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/3_place.odb OUT_DIR=$(SLICE_FAULTS) \
	  $(PNR) $(PNR_FLAGS) tests/cases/open_supply_grid.tcl > $(SLICE_FAULTS)/open_supply_grid.log 2>&1
	grep "$(MSG_GRID)" $(SLICE_FAULTS)/open_supply_grid.log
	sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(SLICE_DIR)/3_place.v > $(SLICE_FAULTS)/gate_swapped.v
	! $(EQUIVALENCE) vrf_slice $(SLICE_FAULTS)/equiv $(SLICE_FAULTS)/gate_swapped.v $(SLICE_SYNTH_DIR)/stages \
	  "$(SS_LIBS)" "$(SLICE_RTL)" clk "TAPCELL_ASAP7_75t_R" > $(SLICE_FAULTS)/gate_swapped.log 2>&1
	grep "$(MSG_NOT_EQUAL)" $(SLICE_FAULTS)/gate_swapped.log

# floorplan and scan targets of the placed slice
SLICE_CHECK_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" LEVEL=slice SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS)

check-floorplan-slice: $(SLICE_DIR)/3_place.odb
	env $(SLICE_CHECK_ENV) DEF=$(SLICE_DIR)/3_place.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(SLICE_DIR)/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL)|passed" $(SLICE_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)|passed" $(SLICE_DIR)/check_floorplan.log

# the same check must fail on a slice whose clock pin was moved off the spine edge
check-floorplan-fault-slice: $(SLICE_DIR)/3_place.odb
	mkdir -p $(SLICE_FAULTS)
	env $(SLICE_CHECK_ENV) DEF=$(SLICE_DIR)/3_place.def OUT_DEF=$(SLICE_FAULTS)/pin_moved.def \
	  $(DRAW) $(DRAW_FLAGS) tests/cases/floorplan_pin_moved.tcl > $(SLICE_FAULTS)/pin_moved.log 2>&1
	! env $(SLICE_CHECK_ENV) DEF=$(SLICE_FAULTS)/pin_moved.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(SLICE_FAULTS)/check_pin_moved.log 2>&1
	grep "FAIL pin_sides" $(SLICE_FAULTS)/check_pin_moved.log

# Each stage from the tree on is judged in four sessions, one for each mode
# and corner, with only that corner loaded.
define slice_judge
	for run in "func $(SLICE_SDC) ss" "func $(SLICE_SDC) ff" "shift $(SLICE_SHIFT_SDC) ss" "shift $(SLICE_SHIFT_SDC) ff"; do \
	  set -- $$run; \
	  if [ $$3 = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	  env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/$(1).odb LIBS="$$libs" SDC=$$2 MODE=$$1 CORNER=$$3 STAGE=$(1) \
	    CLOCK_TREE=1 PARASITICS=$(2) CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PNR) $(PNR_FLAGS) flow/slice/report.tcl > $(SLICE_DIR)/$(1).$$1.$$3.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/$(1).$$1.$$3.log; exit 1; }; \
	done
	@for file in $(SLICE_DIR)/$(1).*.summary; do echo "$$file"; head -8 $$file; done
endef

# clock tree
SLICE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
SLICE_CLOCK_ROOT := BUFx12f_ASAP7_75t_R
SLICE_CLOCK_WIRE_LAYER := M5
SLICE_CLOCK_MAX_SKEW := 20
# Largest leaf cluster, as sinks and span in um. The span is set wider than
# any gate's flops lie apart, so that the leaf count below each of the other
# 16 gates follows its flop count and not the placer's spread: a span of 20
# gave 269, 256 and 261 tree buffers on cores of 72.90, 73.44 and 73.98 um.
SLICE_CLOCK_CLUSTER := 10 60

$(SLICE_DIR)/4_1_cts.stamp: $(SLICE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SETUP) flow/slice/cts.tcl "$(SLICE_DONT_USE)" "$(SLICE_CLOCK_BUFFERS)" $(SLICE_CLOCK_ROOT) \
	  $(SLICE_CLOCK_WIRE_LAYER) $(SLICE_CLOCK_MAX_SKEW) "$(SLICE_CLOCK_CLUSTER)" $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS)

$(SLICE_DIR)/4_1_cts.odb: $(SLICE_DIR)/4_1_cts.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/3_place.odb CLOCK_BUFFERS="$(SLICE_CLOCK_BUFFERS)" CLOCK_ROOT=$(SLICE_CLOCK_ROOT) \
	  CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) CLOCK_MAX_SKEW=$(SLICE_CLOCK_MAX_SKEW) CLOCK_CLUSTER="$(SLICE_CLOCK_CLUSTER)" \
	  SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
	  $(PNR) $(PNR_FLAGS) flow/slice/cts.tcl > $(SLICE_DIR)/4_1_cts.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/4_1_cts.log; exit 1; }
	$(call slice_judge,4_1_cts,placement)

cts-slice: $(SLICE_DIR)/4_1_cts.odb

# clock tree size on the frozen core and the nearest row pairs either side
SLICE_TREE_CORES := 72.90 73.44 73.98
SLICE_TREE_LIMIT_PCT := 5
SLICE_TREE_DIR := build/slice_tree
SLICE_TREE_DBS := $(foreach core,$(SLICE_TREE_CORES),$(SLICE_TREE_DIR)/$(core)/4_1_cts.odb)
SLICE_TREE_COUNTS := $(foreach core,$(SLICE_TREE_CORES),$(SLICE_TREE_DIR)/$(core)/tree_size.txt)
SLICE_TREE_FAULTS := $(SLICE_TREE_DIR)/faults

# Every core starts from the slice's present netlist. The sub-make is told
# that the netlist is up to date, so a changed source never starts a
# synthesis of its own there, and the stamps still follow the netlist's
# content. This is a pattern rule so that the explicit stage rules of the
# sub-make take precedence over it, and its layouts are kept as secondary
# files, which make would otherwise delete as intermediate.
.SECONDARY: $(SLICE_TREE_DBS)

$(SLICE_TREE_DIR)/%/4_1_cts.odb: FORCE
	@test -f $(SLICE_NETLIST) || { echo "no netlist $(SLICE_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -o $(SLICE_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_DIR=$(@D) \
	  "SLICE_CORE_SIZE=$* $*" $@

$(SLICE_TREE_DIR)/%/tree_size.txt: $(SLICE_TREE_DIR)/%/4_1_cts.odb flow/slice/tree_size.tcl
	rm -f $@
	env $(SLICE_ENV) OUT_DIR=$(@D) IN_DB=$< TREE_SIZE=$@ \
	  $(PNR) $(PNR_FLAGS) flow/slice/tree_size.tcl > $(@D)/tree_size.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/tree_size.log; exit 1; }

slice-tree-cores: $(SLICE_TREE_COUNTS) flow/slice/tree_size.py
	python3 flow/slice/tree_size.py --limit $(SLICE_TREE_LIMIT_PCT) $(SLICE_TREE_COUNTS)

# The comparison must fail on a core whose tree grew one buffer past the
# limit, on a missing count and on a count it cannot read, and the count
# must stop where the clock reaches a logic gate.
slice-tree-cores-fault: $(SLICE_TREE_COUNTS) flow/slice/tree_size.py flow/slice/tree_size.tcl \
  tests/cases/tree_size_fault.py tests/cases/tree_clock_to_data.tcl
	rm -rf $(SLICE_TREE_FAULTS) && mkdir -p $(SLICE_TREE_FAULTS)
	for mode in grown missing unparsed; do \
	  python3 tests/cases/tree_size_fault.py $$mode $(SLICE_TREE_LIMIT_PCT) $(SLICE_TREE_FAULTS)/$$mode $(SLICE_TREE_COUNTS) \
	    || exit 1; \
	  ! python3 flow/slice/tree_size.py --limit $(SLICE_TREE_LIMIT_PCT) \
	    $(patsubst $(SLICE_TREE_DIR)/%,$(SLICE_TREE_FAULTS)/$$mode/%,$(SLICE_TREE_COUNTS)) \
	    > $(SLICE_TREE_FAULTS)/$$mode.log 2>&1 || exit 1; \
	  grep "^FAIL" $(SLICE_TREE_FAULTS)/$$mode.log || exit 1; \
	done
	env $(SLICE_ENV) OUT_DIR=$(SLICE_TREE_FAULTS) IN_DB=$(firstword $(SLICE_TREE_DBS)) OUT_DB=$(SLICE_TREE_FAULTS)/clock_to_data.odb \
	  $(PNR) $(PNR_FLAGS) tests/cases/tree_clock_to_data.tcl > $(SLICE_TREE_FAULTS)/clock_to_data.log 2>&1
	! env $(SLICE_ENV) OUT_DIR=$(SLICE_TREE_FAULTS) IN_DB=$(SLICE_TREE_FAULTS)/clock_to_data.odb \
	  TREE_SIZE=$(SLICE_TREE_FAULTS)/clock_to_data.txt $(PNR) $(PNR_FLAGS) flow/slice/tree_size.tcl \
	  > $(SLICE_TREE_FAULTS)/clock_to_data.count.log 2>&1
	grep "neither a buffer, an inverter, a clock gate nor a register" $(SLICE_TREE_FAULTS)/clock_to_data.count.log
	test ! -e $(SLICE_TREE_FAULTS)/clock_to_data.txt

# timing repair after the tree: setup and hold in functional mode, then hold
# in shift mode, with the slow and fast corners loaded together
# The setup margin covers what flat timing loses inside the slice: at
# 769.2 ps release 1.1's slice met its own sign-off by 1.6 ps and missed by
# 7.1 ps in the flat top (record Release 1.1 at 769.2 ps).
# The hold margin covers what sign-off and flat timing read below the
# flow's routed figure (at most 2.6 ps on release 1.2), the 5 ps that sign-off
# reads either side of the flow, and what the global-route estimate reads
# above the routed figure (2.5 ps for 95% of the endpoints), for every class
# alike (record Hold trace of release 1.2).
SLICE_SETUP_MARGIN := 20
SLICE_HOLD_MARGIN := 10
SLICE_SLEW_MARGIN := 10
SLICE_CAP_MARGIN := 10
SLICE_REPAIR_ENV = $(SLICE_ENV) FAST_LIBS="$(FF_LIBS)" SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
  SLEW_MARGIN=$(SLICE_SLEW_MARGIN) CAP_MARGIN=$(SLICE_CAP_MARGIN) HOLD_REPAIR=$(HOLD_REPAIR)

$(SLICE_DIR)/4_2_repair.stamp: $(SLICE_DIR)/4_1_cts.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_SETUP) flow/slice/repair.tcl "$(SLICE_DONT_USE)" $(HOLD_REPAIR) "$(FF_LIBS)" \
	  $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_SLEW_MARGIN) $(SLICE_CAP_MARGIN) $(SLICE_CLOCK_WIRE_LAYER)

$(SLICE_DIR)/4_2_repair.odb: $(SLICE_DIR)/4_2_repair.stamp
	rm -f $@
	env $(SLICE_REPAIR_ENV) IN_DB=$(SLICE_DIR)/4_1_cts.odb REPAIR_SETUP=1 STAGE=4_2_repair_func \
	  $(PNR) $(PNR_FLAGS) flow/slice/repair.tcl > $(SLICE_DIR)/4_2_repair_func.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/4_2_repair_func.log; exit 1; }
	env $(SLICE_REPAIR_ENV) IN_DB=$(SLICE_DIR)/4_2_repair_func.odb SDC=$(SLICE_SHIFT_SDC) REPAIR_SETUP=0 STAGE=4_2_repair \
	  $(PNR) $(PNR_FLAGS) flow/slice/repair.tcl > $(SLICE_DIR)/4_2_repair_shift.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/4_2_repair_shift.log; exit 1; }
	$(call slice_judge,4_2_repair,placement)

repair-slice: $(SLICE_DIR)/4_2_repair.odb

# hold cells of the routed slice by path class at FF, each input group its own
.PHONY: hold-sources-slice
hold-sources-slice: $(SLICE_DIR)/5_3_fill.odb flow/slice/hold_sources.tcl flow/hold/trace.tcl flow/hold/hold_sources.py
	env $(SLICE_ENV) HOLD_LIBS="$(FF_LIBS)" SHIFT_SDC=$(SLICE_SHIFT_SDC) IN_DB=$(SLICE_DIR)/5_3_fill.odb PARASITICS=extracted \
	  SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  HOLD_MARGIN=$(SLICE_HOLD_MARGIN) LISTED_SLACK=$(HOLD_LISTED_SLACK) OUT=$(SLICE_DIR)/hold_sources.tsv \
	  $(PNR) $(PNR_FLAGS) flow/slice/hold_sources.tcl > $(SLICE_DIR)/hold_sources.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/hold_sources.log; exit 1; }
	python3 flow/hold/hold_sources.py $(SLICE_DIR)/hold_sources.tsv --stage repair=$(SLICE_DIR)/4_2_repair.def \
	  --stage grt=$(SLICE_DIR)/5_1_grt.def --stage route=$(SLICE_DIR)/5_2_route.def > $(SLICE_DIR)/hold_sources.txt
	python3 flow/hold/hold_sources.py $(SLICE_DIR)/hold_sources.tsv --split --margin $(SLICE_HOLD_MARGIN) \
	  > $(SLICE_DIR)/hold_split.txt
	cat $(SLICE_DIR)/hold_sources.txt $(SLICE_DIR)/hold_split.txt

# the routed slice timed again with the repair's own estimates
.PHONY: hold-estimates-slice
hold-estimates-slice: $(SLICE_DIR)/5_3_fill.odb flow/slice/hold_sources.tcl flow/hold/trace.tcl
	for parasitics in placement global_routing; do \
	  env $(SLICE_ENV) HOLD_LIBS="$(FF_LIBS)" SHIFT_SDC=$(SLICE_SHIFT_SDC) IN_DB=$(SLICE_DIR)/5_3_fill.odb PARASITICS=$$parasitics \
	    SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) \
	    HOLD_MARGIN=$(SLICE_HOLD_MARGIN) LISTED_SLACK=$(HOLD_LISTED_SLACK) OUT=$(SLICE_DIR)/hold_sources.$$parasitics.tsv \
	    $(PNR) $(PNR_FLAGS) flow/slice/hold_sources.tcl > $(SLICE_DIR)/hold_sources.$$parasitics.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/hold_sources.$$parasitics.log; exit 1; }; \
	done

# global route
$(SLICE_DIR)/5_1_grt.stamp: $(SLICE_DIR)/4_2_repair.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SETUP) flow/slice/grt.tcl "$(SLICE_DONT_USE)" $(HOLD_REPAIR) "$(FF_LIBS)" \
	  $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS)

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/5_1_grt.stamp
	rm -f $@
	env $(SLICE_REPAIR_ENV) IN_DB=$(SLICE_DIR)/4_2_repair.odb \
	  $(PNR) $(PNR_FLAGS) flow/slice/grt.tcl > $(SLICE_DIR)/5_1_grt.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/5_1_grt.log; exit 1; }
	$(call slice_judge,5_1_grt,global)

grt-slice: $(SLICE_DIR)/5_1_grt.odb

# detailed route
$(SLICE_DIR)/5_2_route.stamp: $(SLICE_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SETUP) flow/slice/route.tcl "$(SLICE_DONT_USE)" $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS)

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_2_route.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/5_1_grt.odb SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
	  $(PNR) $(PNR_FLAGS) flow/slice/route.tcl > $(SLICE_DIR)/5_2_route.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/5_2_route.log; exit 1; }
	@echo "router violations left: $$(grep -c '^violation type' $(SLICE_DIR)/5_2_route.drc.rpt || true)"

route-slice: $(SLICE_DIR)/5_2_route.odb

# antenna check
$(SLICE_DIR)/5_2_route.antenna.rpt: $(SLICE_DIR)/5_2_route.odb flow/slice/antenna.tcl
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/5_2_route.odb \
	  $(PNR) $(PNR_FLAGS) flow/slice/antenna.tcl > $(SLICE_DIR)/5_2_antenna.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_DIR)/5_2_antenna.log; exit 1; }
	grep "antenna violations" $(SLICE_DIR)/5_2_antenna.log

antenna-slice: $(SLICE_DIR)/5_2_route.antenna.rpt

# filler cells, and the final timing on extracted wires
SLICE_FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(SLICE_DIR)/5_3_fill.stamp: $(SLICE_DIR)/5_2_route.odb $(SLICE_DIR)/5_2_route.antenna.rpt FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/slice/fill.tcl "$(SLICE_FILL_CELLS)"

$(SLICE_DIR)/5_3_fill.odb: $(SLICE_DIR)/5_3_fill.stamp
	rm -f $@
	env $(SLICE_ENV) IN_DB=$(SLICE_DIR)/5_2_route.odb FILL_CELLS="$(SLICE_FILL_CELLS)" \
	  $(PNR) $(PNR_FLAGS) flow/slice/fill.tcl > $(SLICE_DIR)/5_3_fill.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/5_3_fill.log; exit 1; }
	$(call slice_judge,5_3_fill,extracted)

fill-slice: $(SLICE_DIR)/5_3_fill.odb

# layout stream, merged with the cells' layouts
SLICE_GDS := $(SLICE_DIR)/6_final.gds
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_GDS): $(SLICE_DIR)/5_3_fill.odb flow/stream.py
	rm -f $@
	$(PYTHON_EXE) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	  --def $(SLICE_DIR)/5_3_fill.def --gds $(CELL_GDS) --top vrf_slice --out $@ > $(SLICE_DIR)/6_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_DIR)/6_gds.log; exit 1; }

gds-slice: $(SLICE_GDS)

# views for the top
# Each Liberty view is written in a session with only its own corner loaded,
# because with several loaded every view takes the slow clock to output.
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_VIEWS_FROM := 5_3_fill
SLICE_VIEWS_TREE := 1
SLICE_VIEWS_PARASITICS := extracted
SLICE_VIEWS_ENV = $(SLICE_ENV) IN_DB=$(SLICE_DIR)/$(SLICE_VIEWS_FROM).odb VIEWS_DIR=$(SLICE_VIEWS) TIMING_VIEWS=1 \
  CLOCK_TREE=$(SLICE_VIEWS_TREE) PARASITICS=$(SLICE_VIEWS_PARASITICS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(SLICE_VIEWS)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEWS_FROM).odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SLICE_SETUP) flow/slice/views.tcl $(SLICE_VIEWS_TREE) $(SLICE_VIEWS_PARASITICS)

$(SLICE_VIEWS)/READY: $(SLICE_VIEWS)/views.stamp
	rm -f $@ $(SLICE_VIEWS)/vrf_slice.lef $(SLICE_VIEWS)/vrf_slice_*.lib
	env $(SLICE_VIEWS_ENV) LIBS="$(SS_LIBS)" CORNER=ss WRITE_LEF=1 \
	  $(PNR) $(PNR_FLAGS) flow/slice/views.tcl > $(SLICE_VIEWS)/views_ss.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/views_ss.log; exit 1; }
	env $(SLICE_VIEWS_ENV) LIBS="$(TT_LIBS)" CORNER=tt \
	  $(PNR) $(PNR_FLAGS) flow/slice/views.tcl > $(SLICE_VIEWS)/views_tt.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/views_tt.log; exit 1; }
	env $(SLICE_VIEWS_ENV) LIBS="$(FF_LIBS)" CORNER=ff \
	  $(PNR) $(PNR_FLAGS) flow/slice/views.tcl > $(SLICE_VIEWS)/views_ff.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/views_ff.log; exit 1; }
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') vrf_slice LEF and SS, TT and FF Liberty written from $(SLICE_VIEWS_FROM)" > $@

views-slice: $(SLICE_VIEWS)/READY

# The stream must stop when a cell has no layout: here the LVT cells' GDS is
# left out.
check-stream-fault-slice: $(SLICE_DIR)/5_3_fill.odb
	mkdir -p $(SLICE_FAULTS)
	! $(PYTHON_EXE) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	  --def $(SLICE_DIR)/5_3_fill.def --gds $(filter-out %_L_220121a.gds,$(CELL_GDS)) --top vrf_slice \
	  --out $(SLICE_FAULTS)/missing_cells.gds > $(SLICE_FAULTS)/missing_cells.log 2>&1
	grep "cell without layout" $(SLICE_FAULTS)/missing_cells.log
	test ! -e $(SLICE_FAULTS)/missing_cells.gds

# The register file's write select is proved equal at the slice's ports to
# release 1.0's, whose every entry followed W1 data. The clock gates stay in
# both designs, so an entry's D pins may differ only while its gate is shut.
REGFILE_RELEASE_1_0 := tests/cases/vrf_regfile.release_1_0.sv
REGFILE_FAULT_DIR := $(SLICE_DIR)/faults_regfile

equiv-regfile: $(SLICE_NETLIST) $(REGFILE_RELEASE_1_0)
	$(EQUIVALENCE) vrf_slice $(SLICE_DIR)/equiv_regfile $(SLICE_NETLIST) $(SLICE_SYNTH_DIR)/stages \
	  "$(SS_LIBS)" "$(subst rtl/vrf_regfile.sv,$(REGFILE_RELEASE_1_0),$(SLICE_RTL))" clk "TAPCELL_ASAP7_75t_R"

# The proof must fail on a netlist whose select lets W1 data into an entry
# that both ports write at one edge.
equiv-regfile-fault: $(REGFILE_RELEASE_1_0) tests/cases/regfile_select_both_hits.patch
	rm -rf $(REGFILE_FAULT_DIR) && mkdir -p $(REGFILE_FAULT_DIR)/synth
	cp -r rtl flow $(REGFILE_FAULT_DIR)/
	patch -d $(REGFILE_FAULT_DIR) -p1 < tests/cases/regfile_select_both_hits.patch
	env SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES="" SYNTH_RTL="$(addprefix $(REGFILE_FAULT_DIR)/,$(SLICE_SYNTH_RTL))" SYNTH_SDC=$(SLICE_SDC) \
	  $(SYNTH) $(SYNTH_SCRIPT) vrf_slice $(REGFILE_FAULT_DIR)/synth > $(REGFILE_FAULT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REGFILE_FAULT_DIR)/synth.log; exit 1; }
	! $(EQUIVALENCE) vrf_slice $(REGFILE_FAULT_DIR)/equiv $(REGFILE_FAULT_DIR)/synth/vrf_slice.v \
	  $(REGFILE_FAULT_DIR)/synth/stages "$(SS_LIBS)" "$(subst rtl/vrf_regfile.sv,$(REGFILE_RELEASE_1_0),$(SLICE_RTL))" \
	  clk "TAPCELL_ASAP7_75t_R" > $(REGFILE_FAULT_DIR)/equiv.log 2>&1
	grep "$(MSG_NOT_EQUAL)" $(REGFILE_FAULT_DIR)/equiv.log

# The read ports' tree is proved equal at the slice's ports to release 1.1's
# flat selects, with the clock gates kept in both designs.
REGFILE_RELEASE_1_1 := tests/cases/vrf_regfile.release_1_1.sv
REGFILE_TREE_FAULT_DIR := $(SLICE_DIR)/faults_regfile_tree

equiv-regfile-tree: $(SLICE_NETLIST) $(REGFILE_RELEASE_1_1)
	$(EQUIVALENCE) vrf_slice $(SLICE_DIR)/equiv_regfile_tree $(SLICE_NETLIST) $(SLICE_SYNTH_DIR)/stages \
	  "$(SS_LIBS)" "$(subst rtl/vrf_regfile.sv,$(REGFILE_RELEASE_1_1),$(SLICE_RTL))" clk "TAPCELL_ASAP7_75t_R"

# The proof must fail on a netlist whose last group also answers every
# address past the end, so that reads at or above ENTRIES return entries
# 76 to 79 instead of 0.
equiv-regfile-tree-fault: $(REGFILE_RELEASE_1_1) tests/cases/regfile_read_past_end.patch
	rm -rf $(REGFILE_TREE_FAULT_DIR) && mkdir -p $(REGFILE_TREE_FAULT_DIR)/synth
	cp -r rtl flow $(REGFILE_TREE_FAULT_DIR)/
	patch -d $(REGFILE_TREE_FAULT_DIR) -p1 < tests/cases/regfile_read_past_end.patch
	env SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES="" SYNTH_RTL="$(addprefix $(REGFILE_TREE_FAULT_DIR)/,$(SLICE_SYNTH_RTL))" SYNTH_SDC=$(SLICE_SDC) \
	  $(SYNTH) $(SYNTH_SCRIPT) vrf_slice $(REGFILE_TREE_FAULT_DIR)/synth > $(REGFILE_TREE_FAULT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REGFILE_TREE_FAULT_DIR)/synth.log; exit 1; }
	! $(EQUIVALENCE) vrf_slice $(REGFILE_TREE_FAULT_DIR)/equiv $(REGFILE_TREE_FAULT_DIR)/synth/vrf_slice.v \
	  $(REGFILE_TREE_FAULT_DIR)/synth/stages "$(SS_LIBS)" "$(subst rtl/vrf_regfile.sv,$(REGFILE_RELEASE_1_1),$(SLICE_RTL))" \
	  clk "TAPCELL_ASAP7_75t_R" > $(REGFILE_TREE_FAULT_DIR)/equiv.log 2>&1
	grep "$(MSG_NOT_EQUAL)" $(REGFILE_TREE_FAULT_DIR)/equiv.log

# Arrival at every capture pin of the three read ports, from their address
# flops, on a placed slice. READ_PATHS_DB may name another layout, such as an
# earlier release's, to compare against.
READ_PATHS_DB = $(SLICE_DIR)/3_place.odb
READ_PATHS_OUT = $(SLICE_DIR)/read_paths

read-paths-slice: $(SLICE_DIR)/3_place.odb
	rm -rf $(READ_PATHS_OUT) && mkdir -p $(READ_PATHS_OUT)
	env $(SLICE_ENV) IN_DB=$(READ_PATHS_DB) OUT_DIR=$(READ_PATHS_OUT) \
	  $(PNR) $(PNR_FLAGS) flow/slice/read_paths.tcl > $(READ_PATHS_OUT)/read_paths.log 2>&1 \
	  || { tail -20 $(READ_PATHS_OUT)/read_paths.log; exit 1; }
	cat $(READ_PATHS_OUT)/read_paths.summary
