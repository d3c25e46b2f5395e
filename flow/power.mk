POWER_DIR := build/power
POWER_THREADS := 4
POWER_FLAGS := -no_init -no_splash -exit -threads $(POWER_THREADS)

# sign-off runs that give the layout, activity and drop of each level, of
# which the newest finished one is taken; the drop is judged at 1.3 GHz, so
# they are the runs of grade 1300
SLICE_SIGNOFF_RUNS ?= build/signoff/vrf_slice_1300 build/vrf_slice/signoff_layout
TOP_SIGNOFF_RUNS ?= build/vrf_top/so_ir build/signoff/vrf_top_1300
TOP_PICK ?= --with-blocks

# slice views and bump list of the layouts that those runs signed off
POWER_SLICE_VIEWS ?= $(SLICE_DIR)/views
POWER_BUMPS ?= $(TOP_DIR)/bumps.csv
SLICE_TT_LIB = $(POWER_SLICE_VIEWS)/vrf_slice_tt.lib
SLICE_CASE = $(POWER_DIR)/vrf_slice/$*

# drops at the workload that the solver is checked against
SLICE_DROP_REPORT ?= $(POWER_DIR)/vrf_slice/workload/report.json
TOP_DROP_REPORT ?= $(POWER_DIR)/vrf_top/workload/report.json

# requirement: 3% static drop per rail at 1.25 times the peak power
DROP_LIMIT_PCT := 3.0
PEAK_MARGIN := 1.25
CALIBRATION_PCT := 10
SLVT_LIMIT_PCT := 35

# Layer resistances other than the kit's, in ohm per square or per cut. The
# kit's RC table stops at M7, and sign-off takes M7's figure for M8 and M9,
# above the 0.338 and 0.356 of the kit's extraction rules. The drop is held
# at sign-off's figures, which read it about 4% higher on the top.
LAYER_OHMS ?= M8 0.401 M9 0.401

.PHONY: power-gates-open power-drop power-slice power-top check-power-faults check-final-layout \
  ir-slice-workload ir-slice-open ir-top-workload ir-top-open ir-flat-open

# power at the workload and with every clock gate open
define gates_open
	mkdir -p $(POWER_DIR)
	run=$$(python3 flow/power/pick_run.py $(2)) && echo "$$run" > $(POWER_DIR)/$(1).run \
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
	$(call gates_open,vrf_top,$(TOP_PICK) $(TOP_SIGNOFF_RUNS),$(SLICE_TT_LIB),$(TOP_SDC))

# Static drop of both rails of one level, from the power of each instance
# with the workload's activity or with every clock gate open. The top's
# slices are charged with the slice's power of the same case.
IR_ENV = LIBS="$(TT_LIBS)" KIT_RC=$(RC_TCL) KIT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
  LAYER_OHMS="$(LAYER_OHMS)" SUPPLY_VOLTS=$(TOP_SUPPLY_VOLTS) SOURCE_SIZE=$(firstword $(TOP_LANDING))

define ir_open
	rm -rf $(POWER_DIR)/$(1)/$(2) && mkdir -p $(POWER_DIR)/$(1)/$(2)
	run=$$(python3 flow/power/pick_run.py $(3)) && echo "$$run" > $(POWER_DIR)/$(1)/$(2)/signoff_run \
	  && cp $$run/report.json $(POWER_DIR)/$(1)/$(2)/report.json \
	  && env $(IR_ENV) LEVEL=$(1) GATES=$(2) MACRO_LIBS="$(4)" SDC=$(5) ODB=$$run/layout/final.odb \
	  SPEF=$$run/parasitics/TT.spef ACTIVITY=$$run/activity/activity.tcl \
	  BLOCKS=$(6) BLOCK_RESULT="$(7)" BUMPS="$(8)" OUT_DIR=$(POWER_DIR)/$(1)/$(2) \
	  $(DRAW) $(POWER_FLAGS) flow/power/ir_open.tcl > $(POWER_DIR)/$(1)/$(2)/run.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(POWER_DIR)/$(1)/$(2)/run.log; exit 1; }
	grep -E "^(annotated|opened|POWER|Net |Total power|Worstcase IR)" $(POWER_DIR)/$(1)/$(2)/run.log
endef

ir-slice-workload ir-slice-open: ir-slice-%:
	$(call ir_open,vrf_slice,$*,$(SLICE_SIGNOFF_RUNS),,$(SLICE_SDC),0,,)

ir-top-workload ir-top-open: ir-top-%: ir-slice-%
	$(call ir_open,vrf_top,$*,$(TOP_PICK) $(TOP_SIGNOFF_RUNS),$(SLICE_TT_LIB),$(TOP_SDC),8,$(SLICE_CASE)/result,$(POWER_BUMPS))

OPEN_DROP = python3 flow/power/open_drop.py --slices 8 --margin $(PEAK_MARGIN) --limit $(DROP_LIMIT_PCT) \
  --calibration-tolerance $(CALIBRATION_PCT)
OPEN_CASES = --slice-workload $(POWER_DIR)/vrf_slice/workload --slice-open $(POWER_DIR)/vrf_slice/open \
  --top-workload $(POWER_DIR)/vrf_top/workload --flat $(FLAT_DIR)

# Both levels solved as one grid with every clock gate open: each slice's
# cells and supply wiring take the place of its block in the top, each cell
# with the power of its own level's solution of the same case.
FLAT_DIR := $(POWER_DIR)/flat/open
FLAT_ENV = $(IR_ENV) GATES=open BLOCKS=8 BUMPS=$(POWER_BUMPS) OUT_DIR=$(FLAT_DIR) \
  TOP_ODB=$$(cat $(POWER_DIR)/vrf_top/open/signoff_run)/layout/final.odb \
  SLICE_ODB=$$(cat $(POWER_DIR)/vrf_slice/open/signoff_run)/layout/final.odb \
  TOP_POWER=$(POWER_DIR)/vrf_top/open/instance_power.csv SLICE_POWER=$(POWER_DIR)/vrf_slice/open/instance_power.csv \
  TOP_RESULT=$(POWER_DIR)/vrf_top/open/result SLICE_RESULT=$(POWER_DIR)/vrf_slice/open/result

ir-flat-open: ir-top-open
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	env $(FLAT_ENV) $(DRAW) -python -no_splash -exit -threads $(POWER_THREADS) flow/power/ir_flat.py \
	  > $(FLAT_DIR)/run.log 2>&1 || { grep -E "^(FAIL|Error)" $(FLAT_DIR)/run.log; exit 1; }
	grep -E "^(flattened|POWER|Total power|Worstcase IR)" $(FLAT_DIR)/run.log

power-gates-open: ir-top-workload ir-top-open ir-flat-open
	$(MAKE) --no-print-directory power-drop

power-drop:
	$(OPEN_DROP) $(OPEN_CASES) --top-open $(POWER_DIR)/vrf_top/open \
	  --slice-report $(SLICE_DROP_REPORT) --top-report $(TOP_DROP_REPORT) \
	  > $(POWER_DIR)/drop.log; status=$$?; cat $(POWER_DIR)/drop.log; exit $$status

# Each fault must fail with its own message. The drop checks run at a limit
# that the measured layouts pass, so that only the bad input can fail them.
POWER_FAULTS := $(POWER_DIR)/faults
FAULT_DROP = $(OPEN_DROP) $(OPEN_CASES) --limit 10 --calibration-tolerance 50 \
  --slice-report $(SLICE_DROP_REPORT) --top-report $(TOP_DROP_REPORT)

# a copy of the top's opened solution with one voltage file replaced
define fault_case
	rm -rf $(POWER_FAULTS)/$(1) && mkdir -p $(POWER_FAULTS)/$(1)
	cp $(POWER_DIR)/vrf_top/open/result $(POWER_FAULTS)/$(1)/
	ln -s $(abspath $(POWER_DIR)/vrf_top/open/VSS.voltage.csv) $(POWER_FAULTS)/$(1)/VSS.voltage.csv
endef

check-power-faults:
	mkdir -p $(POWER_FAULTS)
	$(FAULT_DROP) --top-open $(POWER_DIR)/vrf_top/open > $(POWER_FAULTS)/measured.log 2>&1
	grep "^PASS drop at" $(POWER_FAULTS)/measured.log
	$(call fault_case,sag)
	python3 tests/cases/ir_voltage_fault.py sag $(POWER_DIR)/vrf_top/open/VDD.voltage.csv $(POWER_FAULTS)/sag/VDD.voltage.csv
	! $(FAULT_DROP) --top-open $(POWER_FAULTS)/sag > $(POWER_FAULTS)/sag.log 2>&1
	grep "^FAIL drop at" $(POWER_FAULTS)/sag.log
	$(call fault_case,no_slices)
	python3 tests/cases/ir_voltage_fault.py no-slices $(POWER_DIR)/vrf_top/open/VDD.voltage.csv \
	  $(POWER_FAULTS)/no_slices/VDD.voltage.csv
	! $(FAULT_DROP) --top-open $(POWER_FAULTS)/no_slices > $(POWER_FAULTS)/no_slices.log 2>&1
	grep "^FAIL .* 0 lines for the pins of u_slice_0" $(POWER_FAULTS)/no_slices.log
	$(call fault_case,missing)
	! $(FAULT_DROP) --top-open $(POWER_FAULTS)/missing > $(POWER_FAULTS)/missing.log 2>&1
	grep "^FAIL voltage file .*VDD.voltage.csv" $(POWER_FAULTS)/missing.log
	$(call fault_case,unparsed)
	cp tests/cases/ir_voltage_unparsed.csv $(POWER_FAULTS)/unparsed/VDD.voltage.csv
	! $(FAULT_DROP) --top-open $(POWER_FAULTS)/unparsed > $(POWER_FAULTS)/unparsed.log 2>&1
	grep "^FAIL .*VDD.voltage.csv: line 3 not understood" $(POWER_FAULTS)/unparsed.log
	$(call fault_case,empty)
	cp tests/cases/ir_voltage_empty.csv $(POWER_FAULTS)/empty/VDD.voltage.csv
	! $(FAULT_DROP) --top-open $(POWER_FAULTS)/empty > $(POWER_FAULTS)/empty.log 2>&1
	grep "^FAIL .*VDD.voltage.csv: no terminal" $(POWER_FAULTS)/empty.log
	! $(OPEN_DROP) $(OPEN_CASES) --top-open $(POWER_DIR)/vrf_top/open --limit 10 --calibration-tolerance 50 \
	  --slice-report $(SLICE_DROP_REPORT) --top-report tests/cases/no_such_report.json \
	  > $(POWER_FAULTS)/missing_report.log 2>&1
	grep "^FAIL sign-off report" $(POWER_FAULTS)/missing_report.log
	! $(OPEN_DROP) $(OPEN_CASES) --top-open $(POWER_DIR)/vrf_top/open --limit 10 --calibration-tolerance 50 \
	  --slice-report $(SLICE_DROP_REPORT) --top-report tests/cases/ir_report_unparsed.json \
	  > $(POWER_FAULTS)/unparsed_report.log 2>&1
	grep "^FAIL .*drop/VSS not understood" $(POWER_FAULTS)/unparsed_report.log
	! $(OPEN_DROP) $(OPEN_CASES) --top-open $(POWER_DIR)/vrf_top/open --limit 10 \
	  --slice-report $(SLICE_DROP_REPORT) --top-report tests/cases/ir_report_high_drop.json \
	  > $(POWER_FAULTS)/calibration.log 2>&1
	grep "^FAIL calibration: top" $(POWER_FAULTS)/calibration.log
	! env $(IR_ENV) LEVEL=vrf_slice GATES=open MACRO_LIBS="" SDC=$(SLICE_SDC) \
	  ODB=$$(cat $(POWER_DIR)/vrf_slice/open/signoff_run)/layout/final.odb \
	  SPEF=$$(cat $(POWER_DIR)/vrf_slice/open/signoff_run)/parasitics/TT.spef \
	  ACTIVITY=tests/cases/no_such_activity.tcl BLOCKS=0 BLOCK_RESULT= BUMPS= OUT_DIR=$(POWER_FAULTS) \
	  $(DRAW) $(POWER_FLAGS) flow/power/ir_open.tcl > $(POWER_FAULTS)/missing_activity.log 2>&1
	grep "^FAIL missing ACTIVITY" $(POWER_FAULTS)/missing_activity.log
	! env $(IR_ENV) LEVEL=vrf_slice GATES=open MACRO_LIBS="" SDC=$(SLICE_SDC) \
	  ODB=$$(cat $(POWER_DIR)/vrf_slice/open/signoff_run)/layout/final.odb \
	  SPEF=$$(cat $(POWER_DIR)/vrf_slice/open/signoff_run)/parasitics/TT.spef \
	  ACTIVITY=$$(cat $(POWER_DIR)/vrf_top/open/signoff_run)/activity/activity.tcl BLOCKS=0 BLOCK_RESULT= BUMPS= \
	  OUT_DIR=$(POWER_FAULTS) $(DRAW) $(POWER_FLAGS) flow/power/ir_open.tcl > $(POWER_FAULTS)/other_activity.log 2>&1
	grep "^FAIL the activity file does not match this layout" $(POWER_FAULTS)/other_activity.log
	rm -rf $(POWER_FAULTS)/flat_sag && mkdir -p $(POWER_FAULTS)/flat_sag
	cp $(FLAT_DIR)/result $(POWER_FAULTS)/flat_sag/
	ln -s $(abspath $(FLAT_DIR)/VSS.voltage.csv) $(POWER_FAULTS)/flat_sag/VSS.voltage.csv
	python3 tests/cases/ir_voltage_fault.py sag-slice $(FLAT_DIR)/VDD.voltage.csv $(POWER_FAULTS)/flat_sag/VDD.voltage.csv
	! $(FAULT_DROP) --top-open $(POWER_DIR)/vrf_top/open --flat $(POWER_FAULTS)/flat_sag > $(POWER_FAULTS)/flat_sag.log 2>&1
	grep "^FAIL drop at" $(POWER_FAULTS)/flat_sag.log
	! $(FAULT_DROP) --top-open $(POWER_DIR)/vrf_top/open --flat $(POWER_DIR)/vrf_top/open \
	  > $(POWER_FAULTS)/flat_level.log 2>&1
	grep "^FAIL .*a solution of vrf_top, not of both levels as one grid" $(POWER_FAULTS)/flat_level.log
	rm -rf $(POWER_FAULTS)/flat_missing && mkdir -p $(POWER_FAULTS)/flat_missing
	cp $(FLAT_DIR)/result $(POWER_FAULTS)/flat_missing/
	! $(FAULT_DROP) --top-open $(POWER_DIR)/vrf_top/open --flat $(POWER_FAULTS)/flat_missing \
	  > $(POWER_FAULTS)/flat_missing.log 2>&1
	grep "^FAIL voltage file .*flat_missing/VDD.voltage.csv" $(POWER_FAULTS)/flat_missing.log
	! env $(FLAT_ENV) OUT_DIR=$(POWER_FAULTS) SLICE_POWER=tests/cases/no_such_power.csv \
	  $(DRAW) -python -no_splash -exit -threads $(POWER_THREADS) flow/power/ir_flat.py \
	  > $(POWER_FAULTS)/flat_no_power.log 2>&1
	grep "^FAIL missing SLICE_POWER" $(POWER_FAULTS)/flat_no_power.log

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

# Power of each level's sign-off run at the workload, grouped by function
# along the traced nets. The slice's groups are checked against its
# register file's entry gates, the top's count its slices at the slice run's
# own total.
SLICE_SIGNOFF ?= build/signoff/vrf_slice_1300
TOP_SIGNOFF ?= build/signoff/vrf_top_1300
BREAKDOWN_DIR := $(POWER_DIR)/breakdown
BREAKDOWN_THREADS ?= 1
BREAKDOWN_FLAGS := -no_init -no_splash -exit -threads $(BREAKDOWN_THREADS)

.PHONY: power-breakdown power-breakdown-slice power-breakdown-top check-power-breakdown-faults

# the hold buffers' power at the workload, no higher than release 1.2's
SLICE_HOLD_POWER_LIMIT_MW := 0.084
TOP_HOLD_POWER_LIMIT_MW := 0.997

# level, sign-off run, extra arguments, flop split
define breakdown
	rm -rf $(BREAKDOWN_DIR)/$(1) && mkdir -p $(BREAKDOWN_DIR)/$(1)
	env SIGNOFF=$(2) OUT=$(BREAKDOWN_DIR)/$(1) LIBS="$(TT_LIBS)" SPLIT=$(4) \
	  $(DRAW) $(BREAKDOWN_FLAGS) flow/power/breakdown.tcl > $(BREAKDOWN_DIR)/$(1)/run.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(BREAKDOWN_DIR)/$(1)/run.log; exit 1; }
	grep -q "^dumped" $(BREAKDOWN_DIR)/$(1)/run.log || { tail -5 $(BREAKDOWN_DIR)/$(1)/run.log; exit 1; }
	python3 flow/power/breakdown.py --level $(1) --dump $(BREAKDOWN_DIR)/$(1) --signoff $(2) $(3) \
	  --out $(BREAKDOWN_DIR)/$(1).tsv
endef

power-breakdown: power-breakdown-slice power-breakdown-top

power-breakdown-slice:
	$(call breakdown,vrf_slice,$(SLICE_SIGNOFF),--hold-limit-mw $(SLICE_HOLD_POWER_LIMIT_MW),1)

power-breakdown-top:
	$(call breakdown,vrf_top,$(TOP_SIGNOFF),--slice-signoff $(SLICE_SIGNOFF) --hold-limit-mw $(TOP_HOLD_POWER_LIMIT_MW),0)

# worst setup slack at SS of the register file's write paths, from the
# sign-off run's layout and effective constraints of the func mode, each
# at least 0
WRITE_PATH_DIR := $(POWER_DIR)/write_path

.PHONY: write-path-timing
write-path-timing:
	rm -rf $(WRITE_PATH_DIR) && mkdir -p $(WRITE_PATH_DIR)
	env SIGNOFF=$(SLICE_SIGNOFF) LIBS="$(SS_LIBS)" $(DRAW) $(BREAKDOWN_FLAGS) flow/power/write_path.tcl \
	  > $(WRITE_PATH_DIR)/run.log 2>&1 || { grep -E "^(FAIL|Error)" $(WRITE_PATH_DIR)/run.log; exit 1; }
	grep "^PATH" $(WRITE_PATH_DIR)/run.log | tee $(WRITE_PATH_DIR)/slack.tsv
	test $$(wc -l < $(WRITE_PATH_DIR)/slack.tsv) -eq 7

# Each fault must fail with its own message. They reuse the dump of the
# slice made by power-breakdown-slice. The write paths are judged on the
# slice's sign-off with its period cut to 500 ps, and the hold buffers'
# power against a limit below the measured one.
BREAKDOWN_FAULTS := $(BREAKDOWN_DIR)/faults
BREAKDOWN_CHECK = python3 flow/power/breakdown.py --level vrf_slice --dump $(BREAKDOWN_DIR)/vrf_slice \
  --hold-limit-mw $(SLICE_HOLD_POWER_LIMIT_MW)

# a sign-off folder of links to the real one, with one file replaced
define breakdown_fault_run
	rm -rf $(BREAKDOWN_FAULTS)/$(1) && mkdir -p $(BREAKDOWN_FAULTS)/$(1)/power
	for entry in $(abspath $(SLICE_SIGNOFF))/*; do \
	  test "$$(basename $$entry)" = power || ln -s $$entry $(BREAKDOWN_FAULTS)/$(1)/; done
	ln -s $(abspath $(SLICE_SIGNOFF))/power/* $(BREAKDOWN_FAULTS)/$(1)/power/
endef

check-power-breakdown-faults:
	mkdir -p $(BREAKDOWN_FAULTS)
	$(call breakdown_fault_run,short_table)
	rm $(BREAKDOWN_FAULTS)/short_table/power/instances.tsv
	head -n 50000 $(SLICE_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_FAULTS)/short_table/power/instances.tsv
	! $(BREAKDOWN_CHECK) --signoff $(BREAKDOWN_FAULTS)/short_table --out $(BREAKDOWN_FAULTS)/short_table.tsv \
	  > $(BREAKDOWN_FAULTS)/short_table.log
	grep "^FAIL .*does not list the layout's instances" $(BREAKDOWN_FAULTS)/short_table.log
	$(call breakdown_fault_run,other_total)
	rm $(BREAKDOWN_FAULTS)/other_total/report.json
	python3 tests/cases/power_report_total.py $(SLICE_SIGNOFF)/report.json 1.25 > $(BREAKDOWN_FAULTS)/other_total/report.json
	! $(BREAKDOWN_CHECK) --signoff $(BREAKDOWN_FAULTS)/other_total --out $(BREAKDOWN_FAULTS)/other_total.tsv \
	  > $(BREAKDOWN_FAULTS)/other_total.log
	grep "^FAIL groups and blocks add up to .* sign-off reports" $(BREAKDOWN_FAULTS)/other_total.log
	! $(BREAKDOWN_CHECK) --signoff $(SLICE_SIGNOFF) --entry-gates '^u_regfile\.g_row\[' \
	  --out $(BREAKDOWN_FAULTS)/no_entries.tsv > $(BREAKDOWN_FAULTS)/no_entries.log
	grep "^FAIL no clock gate matches the entry gates' pattern" $(BREAKDOWN_FAULTS)/no_entries.log
	$(call breakdown_fault_run,no_activity)
	rm $(BREAKDOWN_FAULTS)/no_activity/activity
	! env SIGNOFF=$(BREAKDOWN_FAULTS)/no_activity OUT=$(BREAKDOWN_FAULTS)/no_activity/dump LIBS="$(TT_LIBS)" SPLIT=0 \
	  $(DRAW) $(BREAKDOWN_FLAGS) flow/power/breakdown.tcl > $(BREAKDOWN_FAULTS)/no_activity.log 2>&1
	grep "^FAIL missing .*activity/activity.tcl" $(BREAKDOWN_FAULTS)/no_activity.log
	$(call breakdown_fault_run,no_constraints)
	rm $(BREAKDOWN_FAULTS)/no_constraints/timing
	! env SIGNOFF=$(BREAKDOWN_FAULTS)/no_constraints LIBS="$(SS_LIBS)" $(DRAW) $(BREAKDOWN_FLAGS) \
	  flow/power/write_path.tcl > $(BREAKDOWN_FAULTS)/no_constraints.log 2>&1
	grep "^FAIL missing .*effective.sdc" $(BREAKDOWN_FAULTS)/no_constraints.log
	$(call breakdown_fault_run,short_period)
	rm $(BREAKDOWN_FAULTS)/short_period/timing
	mkdir -p $(BREAKDOWN_FAULTS)/short_period/timing/func/SS
	sed -E 's/-period [0-9.]+/-period 0.5000/' $(SLICE_SIGNOFF)/timing/func/SS/effective.sdc \
	  > $(BREAKDOWN_FAULTS)/short_period/timing/func/SS/effective.sdc
	! env SIGNOFF=$(BREAKDOWN_FAULTS)/short_period LIBS="$(SS_LIBS)" $(DRAW) $(BREAKDOWN_FLAGS) \
	  flow/power/write_path.tcl > $(BREAKDOWN_FAULTS)/short_period.log 2>&1
	grep "^FAIL W0 sources to D: setup slack -" $(BREAKDOWN_FAULTS)/short_period.log
	! $(BREAKDOWN_CHECK) --signoff $(SLICE_SIGNOFF) --hold-limit-mw 0.001 --out $(BREAKDOWN_FAULTS)/hold_limit.tsv \
	  > $(BREAKDOWN_FAULTS)/hold_limit.log
	grep "^FAIL hold buffers draw .* mW, limit 0.001 mW" $(BREAKDOWN_FAULTS)/hold_limit.log
	@echo "breakdown faults: 7 of 7 failed with their own message"
