POWER_DIR := build/power
POWER_THREADS := 4
POWER_FLAGS := -no_init -no_splash -exit -threads $(POWER_THREADS)

# sign-off runs that give the layout, activity and drop of each level, of
# which the newest finished one is taken
SLICE_SIGNOFF_RUNS ?= build/signoff/vrf_slice build/vrf_slice/signoff_layout
TOP_SIGNOFF_RUNS ?= build/vrf_top/so_ir build/signoff/vrf_top
TOP_PICK ?= --with-blocks

# drops at the workload, by default those of the runs measured here
SLICE_DROP_REPORT ?= $(POWER_DIR)/vrf_slice.report.json
TOP_DROP_REPORT ?= $(POWER_DIR)/vrf_top.report.json

# requirement: 3% static drop per rail at 1.25 times the peak power
DROP_LIMIT_PCT := 3.0
PEAK_MARGIN := 1.25
SLVT_LIMIT_PCT := 35

.PHONY: power-gates-open power-drop power-slice power-top check-power-faults check-final-layout

# power at the workload and with every clock gate open
define gates_open
	mkdir -p $(POWER_DIR)
	run=$$(python3 flow/power/pick_run.py $(2)) && echo "$$run" > $(POWER_DIR)/$(1).run \
	  && cp $$run/report.json $(POWER_DIR)/$(1).report.json \
	  && env LEVEL=$(1) LIBS="$(TT_LIBS)" MACRO_LIBS="$(3)" SDC=$(4) ODB=$$run/layout/final.odb \
	  SPEF=$$run/parasitics/TT.spef ACTIVITY=$$run/activity/activity.tcl OUT=$(POWER_DIR)/$(1).power.new \
	  $(DRAW) $(POWER_FLAGS) flow/power/gates_open.tcl > $(POWER_DIR)/$(1).log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(POWER_DIR)/$(1).log; exit 1; }
	mv $(POWER_DIR)/$(1).power.new $(POWER_DIR)/$(1).power
	grep -E "^(annotated|opened|POWER)" $(POWER_DIR)/$(1).log
endef

power-slice:
	$(call gates_open,vrf_slice,$(SLICE_SIGNOFF_RUNS),,$(SLICE_SDC))

power-top:
	$(call gates_open,vrf_top,$(TOP_PICK) $(TOP_SIGNOFF_RUNS),$(SLICE_DIR)/views/vrf_slice_tt.lib,$(TOP_SDC))

SCALED_DROP = python3 flow/power/scaled_drop.py --slices 8 --margin $(PEAK_MARGIN) --limit $(DROP_LIMIT_PCT) \
  --slice-power $(POWER_DIR)/vrf_slice.power --top-power $(POWER_DIR)/vrf_top.power

power-gates-open: power-slice power-top
	$(MAKE) --no-print-directory power-drop

power-drop:
	$(SCALED_DROP) --slice-report $(SLICE_DROP_REPORT) --top-report $(TOP_DROP_REPORT) \
	  > $(POWER_DIR)/drop.log; status=$$?; cat $(POWER_DIR)/drop.log; exit $$status

# The scaled drop must fail on a top report whose drop is too high and on one
# whose drop line does not parse, and the power run on a missing activity file.
POWER_FAULTS := $(POWER_DIR)/faults

check-power-faults:
	mkdir -p $(POWER_FAULTS)
	! $(SCALED_DROP) --slice-report $(SLICE_DROP_REPORT) \
	  --top-report tests/cases/ir_report_high_drop.json > $(POWER_FAULTS)/high_drop.log 2>&1
	grep "^FAIL drop at" $(POWER_FAULTS)/high_drop.log
	! $(SCALED_DROP) --slice-report $(SLICE_DROP_REPORT) \
	  --top-report tests/cases/ir_report_unparsed.json > $(POWER_FAULTS)/unparsed.log 2>&1
	grep "^FAIL .*not understood" $(POWER_FAULTS)/unparsed.log
	! env LEVEL=vrf_slice LIBS="$(TT_LIBS)" MACRO_LIBS="" SDC=$(SLICE_SDC) \
	  ODB=$$(cat $(POWER_DIR)/vrf_slice.run)/layout/final.odb SPEF=$$(cat $(POWER_DIR)/vrf_slice.run)/parasitics/TT.spef \
	  ACTIVITY=tests/cases/no_such_activity.tcl OUT=$(POWER_FAULTS)/missing_activity.power \
	  $(DRAW) $(POWER_FLAGS) flow/power/gates_open.tcl > $(POWER_FAULTS)/missing_activity.log 2>&1
	grep "^FAIL missing ACTIVITY" $(POWER_FAULTS)/missing_activity.log

# floorplan targets and threshold share of the final layouts
check-final-layout:
	mkdir -p $(POWER_DIR)
	status=0; \
	env $(SLICE_CHECK_ENV) DEF=$(SLICE_DIR)/5_3_fill.def $(DRAW) $(POWER_FLAGS) flow/check_floorplan.tcl \
	  > $(POWER_DIR)/floorplan_slice.log 2>&1 || status=1; \
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/5_3_fill.def $(DRAW) $(POWER_FLAGS) flow/check_floorplan.tcl \
	  > $(POWER_DIR)/floorplan_top.log 2>&1 || status=1; \
	env TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="" DEF=$(SLICE_DIR)/5_3_fill.def \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(DRAW) $(POWER_FLAGS) flow/power/vt_share.tcl \
	  > $(POWER_DIR)/vt_slice.log 2>&1 || status=1; \
	env TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" DEF=$(TOP_DIR)/5_3_fill.def \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(DRAW) $(POWER_FLAGS) flow/power/vt_share.tcl \
	  > $(POWER_DIR)/vt_top.log 2>&1 || status=1; \
	grep -HE "^(level|PASS|FAIL|R |L |SL )|passed|Error" $(POWER_DIR)/floorplan_slice.log $(POWER_DIR)/floorplan_top.log \
	  $(POWER_DIR)/vt_slice.log $(POWER_DIR)/vt_top.log; \
	exit $$status
