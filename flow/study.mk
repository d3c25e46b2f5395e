STUDY_DIR := build/study
STUDY_THREADS := 3
STUDY_PNR_FLAGS := $(patsubst $(THREADS),$(STUDY_THREADS),$(PNR_FLAGS))

# Repeated lines on the top's two horizontal layers, and on the mean signal
# wire that the flow's placement estimate prices them with.
STUDY_SIZES := BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f
STUDY_VTS := R L SL
STUDY_SPACINGS := 20 25 30 40 50 60 80 100 120 150 200
STUDY_LAYERS := M4 M6 estimate
STUDY_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
# A chain settles within a few stages of its port, whatever the port's slew,
# so only stages 4 to 10 of 12 are measured.
STUDY_STAGES := 12
STUDY_FIRST_MEASURED := 4
STUDY_INPUT_SLEW := 50
# slew limit of the kit's buffers (max_transition) and the largest change in
# stage delay along the measured span that counts as settled
STUDY_MAX_SLEW := 320
STUDY_SETTLE_PS := 0.5

STUDY_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" LIBS="$(STUDY_LIBS)" RC_TCL=$(RC_TCL) \
  SIZES="$(STUDY_SIZES)" VTS="$(STUDY_VTS)" SPACINGS="$(STUDY_SPACINGS)" LAYERS="$(STUDY_LAYERS)"

.PHONY: repeater-study repeater-study-fault lane-report lane-report-fault lane-repeaters

repeater-study: flow/study/repeaters.tcl flow/study/repeaters.py
	mkdir -p $(STUDY_DIR)
	env $(STUDY_ENV) OUT_DIR=$(STUDY_DIR) STAGES=$(STUDY_STAGES) FIRST_MEASURED=$(STUDY_FIRST_MEASURED) \
	  INPUT_SLEW=$(STUDY_INPUT_SLEW) \
	  $(PNR) $(STUDY_PNR_FLAGS) flow/study/repeaters.tcl > $(STUDY_DIR)/repeaters.log 2>&1 \
	  || { tail -20 $(STUDY_DIR)/repeaters.log; exit 1; }
	$(PYTHON_EXE) flow/study/repeaters.py --sizes "$(STUDY_SIZES)" --vts "$(STUDY_VTS)" \
	  --spacings "$(STUDY_SPACINGS)" --layers "$(STUDY_LAYERS)" --max-slew $(STUDY_MAX_SLEW) \
	  --settle $(STUDY_SETTLE_PS) --best $(STUDY_DIR)/repeaters_best.csv $(STUDY_DIR)/repeaters.csv \
	  > $(STUDY_DIR)/repeaters.txt
	cat $(STUDY_DIR)/repeaters.txt

# Measured from the port's own stage, a chain has not settled, and the
# summary must refuse the table. The study's table cut short must be refused
# too, so the study runs first.
repeater-study-fault: repeater-study
	mkdir -p $(STUDY_DIR)/fault
	env $(STUDY_ENV) SIZES=BUFx4 VTS=R OUT_DIR=$(STUDY_DIR)/fault STAGES=5 FIRST_MEASURED=0 INPUT_SLEW=5 \
	  $(PNR) $(STUDY_PNR_FLAGS) flow/study/repeaters.tcl > $(STUDY_DIR)/fault/repeaters.log 2>&1 \
	  || { tail -20 $(STUDY_DIR)/fault/repeaters.log; exit 1; }
	! $(PYTHON_EXE) flow/study/repeaters.py --sizes BUFx4 --vts R --spacings "$(STUDY_SPACINGS)" \
	  --layers "$(STUDY_LAYERS)" --max-slew $(STUDY_MAX_SLEW) --settle $(STUDY_SETTLE_PS) $(STUDY_DIR)/fault/repeaters.csv
	head -n 100 $(STUDY_DIR)/repeaters.csv > $(STUDY_DIR)/fault/truncated.csv
	! $(PYTHON_EXE) flow/study/repeaters.py --sizes "$(STUDY_SIZES)" --vts "$(STUDY_VTS)" \
	  --spacings "$(STUDY_SPACINGS)" --layers "$(STUDY_LAYERS)" --max-slew $(STUDY_MAX_SLEW) \
	  --settle $(STUDY_SETTLE_PS) $(STUDY_DIR)/fault/truncated.csv
	@echo "repeater study fault cases refused"

# long lanes of the top, found by query on a placed and repaired layout
LANE_DB ?= $(TOP_DIR)/4_2_repair.odb
LANE_DIR := $(STUDY_DIR)/lanes
LANE_MIN_LENGTH := 100

# The layout is read as it stands and is never rebuilt here.
lane-report: flow/top/lane_report.tcl flow/top/lane_report.py
	test -f $(LANE_DB)
	test -f $(STUDY_DIR)/repeaters_best.csv || { echo "run make repeater-study first"; exit 1; }
	mkdir -p $(LANE_DIR)
	env $(TOP_ENV) IN_DB=$(LANE_DB) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) LANE_MIN_LENGTH=$(LANE_MIN_LENGTH) \
	  LANES_CSV=$(LANE_DIR)/lanes.csv \
	  $(PNR) $(STUDY_PNR_FLAGS) flow/top/lane_report.tcl > $(LANE_DIR)/lane_report.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/lane_report.log; exit 1; }
	grep "^lanes:" $(LANE_DIR)/lane_report.log
	$(PYTHON_EXE) flow/top/lane_report.py $(LANE_DIR)/lanes.csv $(STUDY_DIR)/repeaters_best.csv > $(LANE_DIR)/lanes.txt
	cat $(LANE_DIR)/lanes.txt

# No lane is 5 mm long, and a lane whose cells and hops disagree is refused.
lane-report-fault: lane-report
	mkdir -p $(LANE_DIR)/fault
	! env $(TOP_ENV) IN_DB=$(LANE_DB) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) LANE_MIN_LENGTH=5000 \
	  LANES_CSV=$(LANE_DIR)/fault/lanes.csv \
	  $(PNR) $(STUDY_PNR_FLAGS) flow/top/lane_report.tcl > $(LANE_DIR)/fault/lane_report.log 2>&1
	grep "no lane of 5000 um" $(LANE_DIR)/fault/lane_report.log
	awk -F, -v OFS=, 'NR == 2 { $$11 = "1.0" } 1' $(LANE_DIR)/lanes.csv > $(LANE_DIR)/fault/hops.csv
	! $(PYTHON_EXE) flow/top/lane_report.py $(LANE_DIR)/fault/hops.csv $(STUDY_DIR)/repeaters_best.csv
	@echo "lane report fault cases refused"

# Lanes rebuffered by the study's rule, on a copy that the flow never reads.
LANE_CLASSES := st_data ld_data
LANE_CELL := BUFx12f_ASAP7_75t_R
LANE_SPACING := 100
LANE_PROBES := u_slice_5/st_data[11] u_slice_7/rd1_addr[4]

lane-repeaters: flow/top/lane_repeaters.tcl
	test -f $(LANE_DB)
	test -f $(LANE_DIR)/lanes.csv || { echo "run make lane-report first"; exit 1; }
	env $(TOP_ENV) IN_DB=$(LANE_DB) CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) LANES_CSV=$(LANE_DIR)/lanes.csv \
	  LANE_CLASSES="$(LANE_CLASSES)" LANE_CELL=$(LANE_CELL) LANE_SPACING=$(LANE_SPACING) LANE_PROBES="$(LANE_PROBES)" \
	  OUT_ODB=$(LANE_DIR)/lane_repeaters_$(LANE_CELL).odb \
	  $(PNR) $(STUDY_PNR_FLAGS) flow/top/lane_repeaters.tcl > $(LANE_DIR)/lane_repeaters_$(LANE_CELL).log 2>&1 \
	  || { tail -20 $(LANE_DIR)/lane_repeaters_$(LANE_CELL).log; exit 1; }
	grep "^lanes:\|^before:\|^after:\|^cells:" $(LANE_DIR)/lane_repeaters_$(LANE_CELL).log
