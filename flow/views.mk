VIEWS_DIR := build/views
VIEWS_SLICE := $(VIEWS_DIR)/vrf_slice
VIEWS_TOP := $(VIEWS_DIR)/vrf_top
VIEWS_SLICE_DB ?= $(SLICE_DIR)/5_3_fill.odb
VIEWS_TOP_DB ?= $(TOP_DIR)/5_3_fill.odb
VIEWS_SLICE_GDS ?= $(SLICE_DIR)/6_final.gds
VIEWS_TOP_GDS ?= $(TOP_DIR)/6_final.gds
VIEWS_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_CORNERS := ss tt ff
VIEWS_LIBS_ss = $(SS_LIBS)
VIEWS_LIBS_tt = $(TT_LIBS)
VIEWS_LIBS_ff = $(FF_LIBS)

VIEWS_SHIFT_CORNERS := ss ff

# model names: the corner alone for func, shift_ and the corner for shift
VIEWS_MODEL_STEMS := $(VIEWS_CORNERS) $(addprefix shift_,$(VIEWS_SHIFT_CORNERS))
model_mode = $(if $(filter shift_%,$(1)),shift,func)
model_corner = $(lastword $(subst _, ,$(1)))

# The reset pins of the top are bounded by a maximum delay without clock
# latency, and their setup checks are replaced by that bound at these slews
# (ps), which reach past the end of every written table.
VIEWS_TOP_BOUNDED_func := rst_n rst_reg_n
VIEWS_BOUND_DATA_SLEWS := 0 5 10 20 40 80 160 320
VIEWS_BOUND_CLOCK_SLEWS := 0 320

# inner points at which the writing session times its own ports, for the
# anchors of bound_model.py; timing.tcl adds the ends of the model's own axes,
# and the k-th data slew goes with the k-th load
VIEWS_ANCHOR_ENV = ANCHOR_CLOCK_SLEWS="40 240" ANCHOR_DATA_SLEWS="40 240" ANCHOR_LOADS="4 70"

# An existing layout is taken as it stands and only a missing one is built,
# so that making the views never starts a rebuild of a signed-off level.
views_need = $(if $(wildcard $(1)),,$(1))

# every SDC that sign-off lists for a level's modes
views_sdcs = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/$(1).toml", "rb")); print(" ".join(s for m in c.get("mode", []) for s in m["sdc"]))')
VIEWS_SLICE_SDCS := $(call views_sdcs,vrf_slice)
VIEWS_TOP_SDCS := $(call views_sdcs,vrf_top)

VIEWS_SLICE_ENV = $(SLICE_ENV) OUT_DIR=$(VIEWS_SLICE) IN_DB=$(VIEWS_SLICE_DB) SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) \
  RCX_RULES=$(VIEWS_RCX_RULES) TIMING_VIEWS=1
VIEWS_TOP_ENV = $(TOP_ENV) OUT_DIR=$(VIEWS_TOP) IN_DB=$(VIEWS_TOP_DB) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  RCX_RULES=$(VIEWS_RCX_RULES) TIMING_VIEWS=1

.PHONY: views views-slice-handoff views-top-handoff check-views check-views-fault update-views

views: views-slice-handoff views-top-handoff

# layout, sign-off constraints and the model's constraints
# The timing models are written from the functional constraints without
# their driving cells, because the model counts the clock port's driver into
# every arc and the data ports' drivers into their checks.
$(VIEWS_SLICE)/vrf_slice.gds: $(call views_need,$(VIEWS_SLICE_GDS))
	mkdir -p $(VIEWS_SLICE)
	cp $(VIEWS_SLICE_GDS) $@

$(VIEWS_TOP)/vrf_top.gds: $(call views_need,$(VIEWS_TOP_GDS))
	mkdir -p $(VIEWS_TOP)
	cp $(VIEWS_TOP_GDS) $@

# Each speed grade gets its own copy of every SDC, named for the grade, with
# the grade written in where the constraints read it from the environment.
VIEWS_GRADES := 1200 1300
define views_grade_sdcs
	rm -rf $(1)/sdc && mkdir -p $(1)/sdc
	for grade in $(VIEWS_GRADES); do for sdc in $(2); do \
	  sed 's/\$$::env(GRADE)/'$$grade'/g' $$sdc > $(1)/sdc/$$(basename $$sdc .sdc).grade$$grade.sdc || exit 1; \
	done; done
	! grep -l 'env(GRADE)' $(1)/sdc/*.sdc
	ls $(1)/sdc > $(1)/sdc.list
endef

$(VIEWS_SLICE)/sdc.list: $(VIEWS_SLICE_SDCS) signoff/vrf_slice.toml
	$(call views_grade_sdcs,$(VIEWS_SLICE),$(VIEWS_SLICE_SDCS))

$(VIEWS_TOP)/sdc.list: $(VIEWS_TOP_SDCS) signoff/vrf_top.toml
	$(call views_grade_sdcs,$(VIEWS_TOP),$(VIEWS_TOP_SDCS))

$(VIEWS_SLICE)/vrf_slice.%.model.sdc: constraints/vrf_slice.%.sdc
	mkdir -p $(VIEWS_SLICE)
	grep -v set_driving_cell $< > $@

$(VIEWS_TOP)/vrf_top.%.model.sdc: constraints/vrf_top.%.sdc
	mkdir -p $(VIEWS_TOP)
	grep -v set_driving_cell $< > $@

# abstract, final netlist and parasitics, in one session a level
$(VIEWS_SLICE)/physical.stamp: $(call views_need,$(VIEWS_SLICE_DB)) FORCE
	@$(STAMP) $@ $(VIEWS_SLICE_DB) $(SLICE_SETUP) flow/views/physical.tcl flow/views/finish.tcl \
	  $(SLICE_SIGNAL_LAYERS) $(VIEWS_RCX_RULES)

$(VIEWS_SLICE)/vrf_slice.lef: $(VIEWS_SLICE)/physical.stamp
	rm -f $@
	env $(VIEWS_SLICE_ENV) $(PNR) $(PNR_FLAGS) flow/views/physical.tcl > $(VIEWS_SLICE)/physical.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_SLICE)/physical.log; exit 1; }

$(VIEWS_TOP)/physical.stamp: $(call views_need,$(VIEWS_TOP_DB)) FORCE
	@$(STAMP) $@ $(VIEWS_TOP_DB) $(TOP_SETUP) flow/views/physical.tcl flow/views/finish.tcl \
	  $(TOP_SIGNAL_LAYERS) $(VIEWS_RCX_RULES) $(TOP_SLICE_LEF)

$(VIEWS_TOP)/vrf_top.lef: $(VIEWS_TOP)/physical.stamp
	rm -f $@
	env $(VIEWS_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/views/physical.tcl > $(VIEWS_TOP)/physical.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_TOP)/physical.log; exit 1; }
	grep "^obstruction" $(VIEWS_TOP)/physical.log

.PRECIOUS: $(VIEWS_SLICE)/timing_%.stamp $(VIEWS_TOP)/timing_%.stamp

# Liberty models, each corner of each mode in a session of its own, because
# with several corners loaded the fast model takes the slow clock to output.
# The writer leaves the derates out of the clock-to-output arcs and the clock
# uncertainty out of the checks, so bound_model.py adds both to the written
# tables, puts the reset pins' bound in place of their checks, and raises
# each arc that still falls short of the session's own port figures.
VIEWS_BOUND = python3 flow/views/bound_model.py

$(VIEWS_SLICE)/timing_%.stamp: $(VIEWS_SLICE)/vrf_slice.lef \
  $(VIEWS_SLICE)/vrf_slice.func.model.sdc $(VIEWS_SLICE)/vrf_slice.shift.model.sdc FORCE
	@$(STAMP) $@ $(VIEWS_SLICE)/vrf_slice.spef $(VIEWS_SLICE)/vrf_slice.$(call model_mode,$*).model.sdc $(SLICE_SETUP) \
	  flow/views/timing.tcl flow/views/finish.tcl flow/views/port_figures.tcl flow/views/bound_model.py \
	  flow/views/compare_model.py "$(VIEWS_LIBS_$(call model_corner,$*))" '$(VIEWS_ANCHOR_ENV)'

$(VIEWS_SLICE)/vrf_slice_%.lib: $(VIEWS_SLICE)/timing_%.stamp
	rm -f $@
	env $(VIEWS_SLICE_ENV) LIBS="$(VIEWS_LIBS_$(call model_corner,$*))" CORNER=$(call model_corner,$*) \
	  MODE=$(call model_mode,$*) MODEL=vrf_slice_$* SDC=$(VIEWS_SLICE)/vrf_slice.$(call model_mode,$*).model.sdc \
	  SPEF=$(VIEWS_SLICE)/vrf_slice.spef $(VIEWS_ANCHOR_ENV) \
	  $(PNR) $(PNR_FLAGS) flow/views/timing.tcl > $(VIEWS_SLICE)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_SLICE)/timing_$*.log; exit 1; }
	$(VIEWS_BOUND) --design vrf_slice --written $(VIEWS_SLICE)/written/vrf_slice_$*.lib --bounds $(VIEWS_SLICE)/written/vrf_slice_$*.bounds \
	  --anchors $(VIEWS_SLICE)/written/vrf_slice_$*.anchors \
	  --sdc $(VIEWS_SLICE)/vrf_slice.$(call model_mode,$*).model.sdc --out $@ \
	  --header "/* vrf_slice_$* timing model of mode $(call model_mode,$*), generated by flow/views/timing.tcl and flow/views/bound_model.py (make views-slice-handoff) */\n"

# The top's model reads the slices as their own netlists and parasitics.
$(VIEWS_TOP)/timing_%.stamp: $(VIEWS_TOP)/vrf_top.lef $(VIEWS_SLICE)/vrf_slice.lef \
  $(VIEWS_TOP)/vrf_top.func.model.sdc $(VIEWS_TOP)/vrf_top.shift.model.sdc FORCE
	@$(STAMP) $@ $(VIEWS_TOP)/vrf_top.spef $(VIEWS_TOP)/vrf_top.v $(VIEWS_SLICE)/vrf_slice.spef $(VIEWS_SLICE)/vrf_slice.v \
	  $(VIEWS_TOP)/vrf_top.$(call model_mode,$*).model.sdc $(TOP_SETUP) flow/views/timing.tcl flow/views/finish.tcl \
	  flow/views/port_figures.tcl flow/views/bound_model.py flow/views/compare_model.py '$(VIEWS_ANCHOR_ENV)' \
	  "$(VIEWS_LIBS_$(call model_corner,$*))" "$(VIEWS_TOP_BOUNDED_$(call model_mode,$*))" \
	  "$(VIEWS_BOUND_DATA_SLEWS)" "$(VIEWS_BOUND_CLOCK_SLEWS)"

$(VIEWS_TOP)/vrf_top_%.lib: $(VIEWS_TOP)/timing_%.stamp
	rm -f $@
	env $(VIEWS_TOP_ENV) LIBS="$(VIEWS_LIBS_$(call model_corner,$*))" CORNER=$(call model_corner,$*) \
	  MODE=$(call model_mode,$*) MODEL=vrf_top_$* SDC=$(VIEWS_TOP)/vrf_top.$(call model_mode,$*).model.sdc \
	  LEVEL_NETLIST=$(VIEWS_TOP)/vrf_top.v LEVEL_LEF=$(VIEWS_TOP)/vrf_top.lef SPEF=$(VIEWS_TOP)/vrf_top.spef \
	  SLICE_NETLIST=$(VIEWS_SLICE)/vrf_slice.v SLICE_SPEF=$(VIEWS_SLICE)/vrf_slice.spef \
	  BOUNDED_PORTS="$(VIEWS_TOP_BOUNDED_$(call model_mode,$*))" \
	  BOUND_DATA_SLEWS="$(VIEWS_BOUND_DATA_SLEWS)" BOUND_CLOCK_SLEWS="$(VIEWS_BOUND_CLOCK_SLEWS)" $(VIEWS_ANCHOR_ENV) \
	  $(PNR) $(PNR_FLAGS) flow/views/timing.tcl > $(VIEWS_TOP)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_TOP)/timing_$*.log; exit 1; }
	$(VIEWS_BOUND) --design vrf_top --written $(VIEWS_TOP)/written/vrf_top_$*.lib --bounds $(VIEWS_TOP)/written/vrf_top_$*.bounds \
	  --anchors $(VIEWS_TOP)/written/vrf_top_$*.anchors \
	  --sdc $(VIEWS_TOP)/vrf_top.$(call model_mode,$*).model.sdc --out $@ \
	  --header "/* vrf_top_$* timing model of mode $(call model_mode,$*), generated by flow/views/timing.tcl and flow/views/bound_model.py (make views-top-handoff) */\n"

views-slice-handoff: $(VIEWS_SLICE)/vrf_slice.gds $(VIEWS_SLICE)/sdc.list $(VIEWS_SLICE)/vrf_slice.lef \
  $(foreach stem,$(VIEWS_MODEL_STEMS),$(VIEWS_SLICE)/vrf_slice_$(stem).lib)

views-top-handoff: $(VIEWS_TOP)/vrf_top.gds $(VIEWS_TOP)/sdc.list $(VIEWS_TOP)/vrf_top.lef \
  $(foreach stem,$(VIEWS_MODEL_STEMS),$(VIEWS_TOP)/vrf_top_$(stem).lib)

# checks of the views against each other, the layout and the bump assignment
VIEWS_CHECK = python3 flow/views/check_views.py --bumps doc/bump_assignment.csv

check-views: views
	$(VIEWS_CHECK) --level vrf_slice --views $(VIEWS_SLICE) --def $(SLICE_DIR)/5_3_fill.def \
	  --flow-lef $(TOP_SLICE_LEF) > $(VIEWS_DIR)/check_vrf_slice.log 2>&1 \
	  || { cat $(VIEWS_DIR)/check_vrf_slice.log; exit 1; }
	$(VIEWS_CHECK) --level vrf_top --views $(VIEWS_TOP) --def $(TOP_DIR)/5_3_fill.def \
	  --block-gds $(VIEWS_SLICE)/vrf_slice.gds > $(VIEWS_DIR)/check_vrf_top.log 2>&1 \
	  || { cat $(VIEWS_DIR)/check_vrf_top.log; exit 1; }
	cat $(VIEWS_DIR)/check_vrf_slice.log $(VIEWS_DIR)/check_vrf_top.log

# The same check must fail on views with a pin left out of the top's LEF
# and a supply pin moved off its bump.
VIEWS_FAULTS := $(VIEWS_DIR)/faults

check-views-fault: views
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/vrf_top
	cp -r $(VIEWS_TOP)/sdc $(VIEWS_TOP)/vrf_top.v $(VIEWS_TOP)/vrf_top_*.lib $(VIEWS_TOP)/vrf_top.gds $(VIEWS_FAULTS)/vrf_top/
	python3 tests/cases/views_fault.py $(VIEWS_TOP)/vrf_top.lef $(VIEWS_FAULTS)/vrf_top/vrf_top.lef
	! $(VIEWS_CHECK) --level vrf_top --views $(VIEWS_FAULTS)/vrf_top --def $(TOP_DIR)/5_3_fill.def \
	  --block-gds $(VIEWS_SLICE)/vrf_slice.gds > $(VIEWS_FAULTS)/check_vrf_top.log 2>&1
	grep "^FAIL ports: st_valid missing from LEF" $(VIEWS_FAULTS)/check_vrf_top.log
	grep "^FAIL bumps: VDD bump_1_0 at (76.715, 14.750) has no landing" $(VIEWS_FAULTS)/check_vrf_top.log

# the LEF and Liberty that the chip team reads, copied for commit; sign-off's
# rebuilt check proves them equal to the built ones
update-views: views
	cp $(VIEWS_SLICE)/vrf_slice.lef $(VIEWS_SLICE)/vrf_slice_*.lib views/
	cp $(VIEWS_TOP)/vrf_top.lef $(VIEWS_TOP)/vrf_top_*.lib views/

# the models against flat timing of each routed level over their tables, and
# the clock latency of the top at each corner
# The flat inputs are read as they stand and are not prerequisites, because
# their own rules would extract the layouts again.
VIEWS_COMPARE ?= $(VIEWS_DIR)/compare
VIEWS_FLAT ?= $(TOP_DIR)/flat
VIEWS_FLAT_INPUTS := $(addprefix $(VIEWS_FLAT)/,vrf_top.v vrf_slice.v vrf_top.spef vrf_slice.spef)
VIEWS_FLAT_vrf_slice = DESIGN=vrf_slice NETLIST=$(VIEWS_FLAT)/vrf_slice.v SPEF=$(VIEWS_FLAT)/vrf_slice.spef
VIEWS_FLAT_vrf_top = DESIGN=vrf_top NETLIST=$(VIEWS_FLAT)/vrf_top.v SPEF=$(VIEWS_FLAT)/vrf_top.spef \
  SLICE_NETLIST=$(VIEWS_FLAT)/vrf_slice.v SLICE_SPEF=$(VIEWS_FLAT)/vrf_slice.spef
VIEWS_DIR_vrf_slice = $(VIEWS_SLICE)
VIEWS_DIR_vrf_top = $(VIEWS_TOP)
VIEWS_STEMS_func := $(VIEWS_CORNERS)
VIEWS_STEMS_shift := $(addprefix shift_,$(VIEWS_SHIFT_CORNERS))
VIEWS_MODELS := $(foreach stem,$(VIEWS_MODEL_STEMS),$(VIEWS_SLICE)/vrf_slice_$(stem).lib $(VIEWS_TOP)/vrf_top_$(stem).lib)
VIEWS_COMPARE_RUNS := vrf_slice.func vrf_slice.shift vrf_top.func vrf_top.shift

.PHONY: views-compare views-compare-fault views-compare-1200
.PRECIOUS: $(VIEWS_COMPARE)/ports.%.txt

$(VIEWS_COMPARE)/flat_inputs.ok: FORCE
	@for file in $(VIEWS_FLAT_INPUTS); do \
	  test -s $$file || { echo "missing $$file: make flat-top writes it"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMPARE)
	ls -l $(VIEWS_FLAT_INPUTS) > $@

# Every table of a level and mode is sampled at the same three slews, on
# the clock and the data ports alike, and three loads.
# stem: level.model, for example vrf_top.shift_ss
$(VIEWS_COMPARE)/ports.%.txt: $(VIEWS_COMPARE)/flat_inputs.ok $(VIEWS_MODELS) FORCE
	rm -f $@
	level=$(firstword $(subst ., ,$*)); stem=$(lastword $(subst ., ,$*)); \
	mode=$(call model_mode,$(lastword $(subst ., ,$*))); corner=$(call model_corner,$(lastword $(subst ., ,$*))); \
	case $$mode in func) stems="$(VIEWS_STEMS_func)";; *) stems="$(VIEWS_STEMS_shift)";; esac; \
	models=; for each in $$stems; do models="$$models $(VIEWS_DIR)/$$level/$${level}_$$each.lib"; done; \
	points="$$(python3 flow/views/compare_model.py --design $$level --points $$models)" || exit 1; \
	slews="$$(echo "$$points" | sed -n 1p)"; loads="$$(echo "$$points" | sed -n 2p)"; \
	case $$corner in ss) libs="$(SS_LIBS)";; tt) libs="$(TT_LIBS)";; ff) libs="$(FF_LIBS)";; esac; \
	case $$level in vrf_slice) flat="$(VIEWS_FLAT_vrf_slice)";; *) flat="$(VIEWS_FLAT_vrf_top)";; esac; \
	env TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" $$flat LIBS="$$libs" \
	  SDC=$(VIEWS_DIR)/$$level/$$level.$$mode.model.sdc CLOCK_SLEWS="$$slews" DATA_SLEWS="$$slews" LOADS="$$loads" OUT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/views/port_timing.tcl > $(VIEWS_COMPARE)/ports.$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_COMPARE)/ports.$*.log; exit 1; }

# The models as the writer left them are compared too, for the record only,
# and the bounded models must pass.
define views_compare_rule
$(VIEWS_COMPARE)/compare.$(1).$(2).txt: $(foreach stem,$(VIEWS_STEMS_$(2)),$(VIEWS_COMPARE)/ports.$(1).$(stem).txt)
	python3 flow/views/compare_model.py --design $(1) --report-only \
	  $(foreach stem,$(VIEWS_STEMS_$(2)),--corner $(call model_corner,$(stem)) $(VIEWS_DIR_$(1))/written/$(1)_$(stem).lib \
	    $(VIEWS_COMPARE)/ports.$(1).$(stem).txt) > $(VIEWS_COMPARE)/written.$(1).$(2).txt 2>&1 \
	  || { cat $(VIEWS_COMPARE)/written.$(1).$(2).txt; exit 1; }
	python3 flow/views/compare_model.py --design $(1) --ports $(VIEWS_COMPARE)/arcs.$(1).$(2).txt \
	  $(foreach stem,$(VIEWS_STEMS_$(2)),--corner $(call model_corner,$(stem)) $(VIEWS_DIR_$(1))/$(1)_$(stem).lib \
	    $(VIEWS_COMPARE)/ports.$(1).$(stem).txt) > $$@.log 2>&1 || { cat $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach run,$(VIEWS_COMPARE_RUNS),$(eval $(call views_compare_rule,$(firstword $(subst ., ,$(run))),$(lastword $(subst ., ,$(run))))))

VIEWS_LATENCY_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SLICE_NETLIST=$(VIEWS_FLAT)/vrf_slice.v \
  TOP_NETLIST=$(VIEWS_FLAT)/vrf_top.v TOP_SPEF=$(VIEWS_FLAT)/vrf_top.spef SLICE_SPEF=$(VIEWS_FLAT)/vrf_slice.spef \
  SDC=$(VIEWS_TOP)/vrf_top.func.model.sdc

$(VIEWS_COMPARE)/latency.%.txt: $(VIEWS_COMPARE)/flat_inputs.ok $(VIEWS_TOP)/vrf_top.func.model.sdc FORCE
	rm -f $@
	env $(VIEWS_LATENCY_ENV) LIBS="$(VIEWS_LIBS_$*)" OUT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/views/clock_latency.tcl > $(VIEWS_COMPARE)/latency.$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_COMPARE)/latency.$*.log; exit 1; }

views-compare: $(foreach run,$(VIEWS_COMPARE_RUNS),$(VIEWS_COMPARE)/compare.$(run).txt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE)/latency.$(corner).txt)
	@for run in $(VIEWS_COMPARE_RUNS); do echo "$$run"; cat $(VIEWS_COMPARE)/compare.$$run.txt; done
	@for corner in $(VIEWS_CORNERS); do echo "latency at $$corner"; cat $(VIEWS_COMPARE)/latency.$$corner.txt; done

# The models are written from the constraints of grade 1300 and are held
# against flat timing under those of grade 1200 as well, without being
# written again.
views-compare-1200: views
	$(MAKE) --no-print-directory GRADE=1200 VIEWS_COMPARE=$(VIEWS_DIR)/compare_1200 $(addprefix -o ,$(VIEWS_MODELS)) \
	  views-compare

# The comparison must fail on flat figures with one port's lines left out
# and a line that it cannot read, and on a model with the late tables of its
# tightest arc lowered 2 ps below flat timing.
VIEWS_COMPARE_FAULTS := $(VIEWS_COMPARE)/fault

views-compare-fault: views-compare
	rm -rf $(VIEWS_COMPARE_FAULTS) && mkdir -p $(VIEWS_COMPARE_FAULTS)
	grep -v "^st_valid " $(VIEWS_COMPARE)/ports.vrf_top.ss.txt > $(VIEWS_COMPARE_FAULTS)/ports.ss.txt
	echo "st_data[0] output late clk" >> $(VIEWS_COMPARE_FAULTS)/ports.ss.txt
	! python3 flow/views/compare_model.py --corner ss $(VIEWS_TOP)/vrf_top_ss.lib $(VIEWS_COMPARE_FAULTS)/ports.ss.txt \
	  > $(VIEWS_COMPARE_FAULTS)/compare.log 2>&1
	grep "^FAIL ss: st_valid late clk in the model has no flat figure" $(VIEWS_COMPARE_FAULTS)/compare.log
	grep "^FAIL ss: st_valid is missing from flat timing" $(VIEWS_COMPARE_FAULTS)/compare.log
	grep "unparsed line 'st_data\[0\] output late clk'" $(VIEWS_COMPARE_FAULTS)/compare.log
	python3 tests/cases/model_lowered.py $(VIEWS_TOP)/vrf_top_ss.lib $(VIEWS_COMPARE)/arcs.vrf_top.func.txt ss \
	  $(VIEWS_COMPARE_FAULTS)/vrf_top_ss.lib > $(VIEWS_COMPARE_FAULTS)/lowered.txt
	! python3 flow/views/compare_model.py --corner ss $(VIEWS_COMPARE_FAULTS)/vrf_top_ss.lib $(VIEWS_COMPARE)/ports.vrf_top.ss.txt \
	  > $(VIEWS_COMPARE_FAULTS)/lowered.log 2>&1
	read port clock < $(VIEWS_COMPARE_FAULTS)/lowered.txt && grep -F "FAIL ss: $$port late $$clock at clock slew" $(VIEWS_COMPARE_FAULTS)/lowered.log
