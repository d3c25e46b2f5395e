# Each level's LEF is read back by the router as a macro in a small wrapper
# die, with one port for each signal pin, and routed to those ports. Supply
# pins are left unconnected, because the chip's grid reaches them and the
# check covers signal access only.
VIEWS_ROUTE := $(VIEWS_DIR)/route
VIEWS_ROUTE_FAULTS := $(VIEWS_ROUTE)/faults
VIEWS_ROUTE_THREADS := 3
VIEWS_ROUTE_MARGIN := 10
VIEWS_ROUTE_LAYERS := $(TOP_SIGNAL_LAYERS)
VIEWS_ROUTE_SCRIPTS := flow/views/route_check.tcl flow/views/route_checks.tcl

# The slice is checked in both orientations in which the top places it.
VIEWS_ROUTE_RUNS := vrf_slice.R0 vrf_slice.MX vrf_top.R0
VIEWS_ROUTE_PORTS_vrf_slice := M4 M5
VIEWS_ROUTE_PORTS_vrf_top := M4 M3

VIEWS_ROUTE_FLAGS := $(filter-out -threads $(THREADS),$(PNR_FLAGS)) -threads $(VIEWS_ROUTE_THREADS)

views_route_env = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  MACRO=$(1) WRAPPER=$(1)_wrapper NETLIST=$(VIEWS_ROUTE)/$(1)_wrapper.v SIGNAL_LAYERS=$(VIEWS_ROUTE_LAYERS) \
  MARGIN=$(VIEWS_ROUTE_MARGIN) PORT_LAYER_HORIZONTAL=$(word 1,$(VIEWS_ROUTE_PORTS_$(1))) \
  PORT_LAYER_VERTICAL=$(word 2,$(VIEWS_ROUTE_PORTS_$(1)))

# level, orientation
define views_route_run
	rm -rf $(VIEWS_ROUTE)/$(1).$(2) && mkdir -p $(VIEWS_ROUTE)/$(1).$(2)
	env $(call views_route_env,$(1)) MACRO_LEF=$(VIEWS_DIR)/$(1)/$(1).lef ORIENTATION=$(2) \
	  OUT_DIR=$(VIEWS_ROUTE)/$(1).$(2) $(PNR) $(VIEWS_ROUTE_FLAGS) flow/views/route_check.tcl \
	  > $(VIEWS_ROUTE)/$(1).$(2)/route.log 2>&1 \
	  || { grep "^FAIL" $(VIEWS_ROUTE)/$(1).$(2)/route.log | head -20; tail -3 $(VIEWS_ROUTE)/$(1).$(2)/route.log; exit 1; }
	grep -E "^(macro|die|pins off|access points|global route|detailed route|violations|nets routed|route check)" \
	  $(VIEWS_ROUTE)/$(1).$(2)/route.log > $(VIEWS_ROUTE)/$(1).$(2).txt
endef

.PHONY: check-views-route check-views-route-fault

$(VIEWS_ROUTE)/vrf_slice_wrapper.v: $(VIEWS_SLICE)/vrf_slice.lef flow/views/lef_wrapper.py
	mkdir -p $(VIEWS_ROUTE)
	python3 flow/views/lef_wrapper.py $< --macro vrf_slice --top vrf_slice_wrapper --out $@

$(VIEWS_ROUTE)/vrf_top_wrapper.v: $(VIEWS_TOP)/vrf_top.lef flow/views/lef_wrapper.py
	mkdir -p $(VIEWS_ROUTE)
	python3 flow/views/lef_wrapper.py $< --macro vrf_top --top vrf_top_wrapper --out $@

$(VIEWS_ROUTE)/vrf_slice.R0.txt: $(VIEWS_ROUTE)/vrf_slice_wrapper.v $(VIEWS_ROUTE_SCRIPTS)
	$(call views_route_run,vrf_slice,R0)

$(VIEWS_ROUTE)/vrf_slice.MX.txt: $(VIEWS_ROUTE)/vrf_slice_wrapper.v $(VIEWS_ROUTE_SCRIPTS)
	$(call views_route_run,vrf_slice,MX)

$(VIEWS_ROUTE)/vrf_top.R0.txt: $(VIEWS_ROUTE)/vrf_top_wrapper.v $(VIEWS_ROUTE_SCRIPTS)
	$(call views_route_run,vrf_top,R0)

check-views-route: $(foreach run,$(VIEWS_ROUTE_RUNS),$(VIEWS_ROUTE)/$(run).txt)
	@for run in $(VIEWS_ROUTE_RUNS); do echo "$$run"; cat $(VIEWS_ROUTE)/$$run.txt; done

views: check-views-route

# The same check must stop on a slice LEF with clk moved half an M5 pitch
# off its track, on a top LEF with st_valid moved 1 um into the die under the
# obstructions, and on a routed slice wrapper with an open, an unrouted net,
# a short and a rule report that it cannot read.
check-views-route-fault: $(VIEWS_ROUTE)/vrf_slice.R0.txt $(VIEWS_ROUTE)/vrf_top.R0.txt
	rm -rf $(VIEWS_ROUTE_FAULTS) && mkdir -p $(VIEWS_ROUTE_FAULTS)/off_track $(VIEWS_ROUTE_FAULTS)/buried $(VIEWS_ROUTE_FAULTS)/damaged
	python3 tests/cases/lef_pin_moved.py $(VIEWS_SLICE)/vrf_slice.lef $(VIEWS_ROUTE_FAULTS)/off_track/vrf_slice.lef clk 0.024 0
	! env $(call views_route_env,vrf_slice) MACRO_LEF=$(VIEWS_ROUTE_FAULTS)/off_track/vrf_slice.lef ORIENTATION=R0 \
	  OUT_DIR=$(VIEWS_ROUTE_FAULTS)/off_track $(PNR) $(VIEWS_ROUTE_FLAGS) flow/views/route_check.tcl \
	  > $(VIEWS_ROUTE_FAULTS)/off_track/route.log 2>&1
	grep "^FAIL pin clk off the M5 tracks at x = " $(VIEWS_ROUTE_FAULTS)/off_track/route.log
	grep "^FAIL detailed route: .*u_block/clk\b" $(VIEWS_ROUTE_FAULTS)/off_track/route.log
	python3 tests/cases/lef_pin_moved.py $(VIEWS_TOP)/vrf_top.lef $(VIEWS_ROUTE_FAULTS)/buried/vrf_top.lef st_valid -1.0 0
	! env $(call views_route_env,vrf_top) MACRO_LEF=$(VIEWS_ROUTE_FAULTS)/buried/vrf_top.lef ORIENTATION=R0 \
	  OUT_DIR=$(VIEWS_ROUTE_FAULTS)/buried $(PNR) $(VIEWS_ROUTE_FLAGS) flow/views/route_check.tcl \
	  > $(VIEWS_ROUTE_FAULTS)/buried/route.log 2>&1
	grep "^FAIL pin access: .*u_block/st_valid\b" $(VIEWS_ROUTE_FAULTS)/buried/route.log
	! env $(call views_route_env,vrf_slice) MACRO_LEF=$(VIEWS_SLICE)/vrf_slice.lef \
	  DEF=$(VIEWS_ROUTE)/vrf_slice.R0/routed.def OUT_DIR=$(VIEWS_ROUTE_FAULTS)/damaged \
	  $(PNR) $(VIEWS_ROUTE_FLAGS) tests/cases/route_check_damaged.tcl > $(VIEWS_ROUTE_FAULTS)/damaged/route.log 2>&1
	grep "^FAIL net clk is open: 2 pieces of metal, port clk apart from pin clk" $(VIEWS_ROUTE_FAULTS)/damaged/route.log
	grep "^FAIL net rst is not routed" $(VIEWS_ROUTE_FAULTS)/damaged/route.log
	grep "^FAIL [1-9][0-9]* violations in the routed wrapper" $(VIEWS_ROUTE_FAULTS)/damaged/route.log
	grep "^FAIL unparsed line in route_drc_unparsed.rpt" $(VIEWS_ROUTE_FAULTS)/damaged/route.log

check-views-fault: check-views-route-fault
