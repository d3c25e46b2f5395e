VERIFY_DIR := build/verify
VERIFY_THREADS := 4
VERIFY_PNR_FLAGS = $(patsubst $(THREADS),$(VERIFY_THREADS),$(PNR_FLAGS))
VERIFY_SIM = env SIM_THREADS=$(VERIFY_THREADS) CELL_MODELS="$(CELL_MODELS)" $(SIMULATE)

# the kit's cell models, read where they lie
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)

.PHONY: verify scan-shift-slice scan-shift-top check-scan-shift-fault check-sync2-count-fault reset-rtl \
  reset-netlist check-reset-fault check-reset-sync2-fault check-reset-port-fault check-reset-netlist-fault \
  check-reset-netlist-sync2-fault check-reset-netlist-ack-sync2-fault bench-four-state check-bench-four-state-fault

verify: scan-shift-slice scan-shift-top check-scan-shift-fault check-sync2-count-fault reset-rtl reset-netlist \
  check-reset-fault check-reset-sync2-fault check-reset-port-fault check-reset-netlist-fault \
  check-reset-netlist-sync2-fault check-reset-netlist-ack-sync2-fault bench-four-state check-bench-four-state-fault

# final netlists of both levels, written from the filled databases
$(VERIFY_DIR)/vrf_slice.v: $(SLICE_DIR)/5_3_fill.odb flow/scan_shift/netlist.tcl
	mkdir -p $(VERIFY_DIR)
	env IN_DB=$< NETLIST_OUT=$@ $(PNR) $(VERIFY_PNR_FLAGS) flow/scan_shift/netlist.tcl \
	  > $(VERIFY_DIR)/netlist_slice.log 2>&1 || { rm -f $@; tail -20 $(VERIFY_DIR)/netlist_slice.log; exit 1; }

$(VERIFY_DIR)/vrf_top.v: $(TOP_DIR)/5_3_fill.odb flow/scan_shift/netlist.tcl
	mkdir -p $(VERIFY_DIR)
	env IN_DB=$< NETLIST_OUT=$@ $(PNR) $(VERIFY_PNR_FLAGS) flow/scan_shift/netlist.tcl \
	  > $(VERIFY_DIR)/netlist_top.log 2>&1 || { rm -f $@; tail -20 $(VERIFY_DIR)/netlist_top.log; exit 1; }

VERIFY_NETLISTS := $(VERIFY_DIR)/vrf_top.v $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v

$(VERIFY_DIR)/cell_variants.v: $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/vrf_top.v flow/scan_shift/cell_variants.py
	python3 flow/scan_shift/cell_variants.py --models $(CELL_MODELS) \
	  --netlist $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/vrf_top.v --out $@

# chains traced in the netlists, held to the lengths of the floorplan checks
SLICE_FLOORPLAN_LOG := $(SLICE_DIR)/check_floorplan.log
TOP_FLOORPLAN_LOG := $(TOP_DIR)/check_floorplan.log

# The floorplan checks of the placed layouts give the chain lengths, and a
# build that has not run them runs them here.
$(SLICE_FLOORPLAN_LOG): $(SLICE_DIR)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan-slice

$(TOP_FLOORPLAN_LOG): $(TOP_DIR)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan-top

$(VERIFY_DIR)/slice.plusargs: $(VERIFY_DIR)/vrf_slice.v flow/scan_shift/trace_chains.py $(SLICE_FLOORPLAN_LOG) FORCE
	python3 flow/scan_shift/trace_chains.py --netlist $< --top vrf_slice --chains 2 \
	  --floorplan-log $(SLICE_FLOORPLAN_LOG) --plusargs $@ --report $(VERIFY_DIR)/slice.chains

$(VERIFY_DIR)/top.plusargs: $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/vrf_top.v flow/scan_shift/trace_chains.py \
  $(SLICE_FLOORPLAN_LOG) $(TOP_FLOORPLAN_LOG) FORCE
	python3 flow/scan_shift/trace_chains.py --netlist $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/vrf_top.v \
	  --top vrf_top --chains 18 --block vrf_slice:2:$(SLICE_FLOORPLAN_LOG) \
	  --floorplan-log $(TOP_FLOORPLAN_LOG) --plusargs $@ --report $(VERIFY_DIR)/top.chains

# scan shift through every chain
SCAN_SHIFT_TB := flow/scan_shift/scan_shift_tb.sv

scan-shift-slice: $(VERIFY_DIR)/slice.plusargs $(VERIFY_DIR)/cell_variants.v
	$(VERIFY_SIM) scan-shift-slice $(VERIFY_DIR)/scan_shift_slice.log scan_shift_tb --gates --args $< \
	  $(SCAN_SHIFT_TB) $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v

scan-shift-top: $(VERIFY_DIR)/top.plusargs $(VERIFY_NETLISTS)
	$(VERIFY_SIM) scan-shift-top $(VERIFY_DIR)/scan_shift_top.log scan_shift_tb --gates --define SHIFT_TOP --args $< \
	  $(SCAN_SHIFT_TB) $(VERIFY_NETLISTS)

# The shift must fail on a slice whose scan flop 1000 has its enable tied
# low, although the chain's wiring still traces.
SCAN_FAULT_DIR := $(VERIFY_DIR)/faults/scan_enable_cut

check-scan-shift-fault: $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v $(SLICE_FLOORPLAN_LOG)
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/cases/scan_enable_cut.py $(VERIFY_DIR)/vrf_slice.v $(SCAN_FAULT_DIR)/vrf_slice.v 1000
	python3 flow/scan_shift/trace_chains.py --netlist $(SCAN_FAULT_DIR)/vrf_slice.v --top vrf_slice --chains 2 \
	  --floorplan-log $(SLICE_FLOORPLAN_LOG) --plusargs $(SCAN_FAULT_DIR)/slice.plusargs \
	  --report $(SCAN_FAULT_DIR)/slice.chains
	! $(VERIFY_SIM) scan-shift-fault $(SCAN_FAULT_DIR)/scan_shift.log scan_shift_tb --gates \
	  --args $(SCAN_FAULT_DIR)/slice.plusargs $(SCAN_SHIFT_TB) $(SCAN_FAULT_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v
	grep "^FAIL scan shift: " $(SCAN_FAULT_DIR)/scan_shift.log

# four-state reset of the top from an unknown start
RESET_TB := tests/reset/vrf_reset_tb.sv

# Both runs must bind a probe to every vrf_sync2 of the RTL, and the
# testbench fails on any other count. Synthesis elaborates the top with its
# hierarchy kept, because the simulator lists no instances.
SYNC2_PLUSARGS := $(VERIFY_DIR)/sync2.plusargs

$(SYNC2_PLUSARGS): $(TOP_RTL) $(COUNT_INSTANCES)
	mkdir -p $(VERIFY_DIR)
	env THREADS=$(VERIFY_THREADS) $(SYNTH) $(COUNT_INSTANCES) vrf_top vrf_sync2 sync2_instances $@ \
	  $(VERIFY_DIR)/sync2.instances $(TOP_RTL) > $(VERIFY_DIR)/sync2_count.log 2>&1 \
	  || { tail -5 $(VERIFY_DIR)/sync2_count.log; exit 1; }
	grep "^[0-9]* instances of vrf_sync2 below vrf_top" $(VERIFY_DIR)/sync2_count.log

# The count must fail on the slice, which holds no vrf_sync2 although the
# module is read.
SYNC2_COUNT_FAULT_DIR := $(VERIFY_DIR)/faults/sync2_count_empty

check-sync2-count-fault: $(SLICE_RTL) rtl/vrf_sync2.sv $(COUNT_INSTANCES)
	rm -rf $(SYNC2_COUNT_FAULT_DIR) && mkdir -p $(SYNC2_COUNT_FAULT_DIR)
	! env THREADS=$(VERIFY_THREADS) $(SYNTH) $(COUNT_INSTANCES) vrf_slice vrf_sync2 sync2_instances \
	  $(SYNC2_COUNT_FAULT_DIR)/sync2.plusargs $(SYNC2_COUNT_FAULT_DIR)/sync2.instances $(SLICE_RTL) rtl/vrf_sync2.sv \
	  > $(SYNC2_COUNT_FAULT_DIR)/count.log 2>&1
	grep "^no instance of vrf_sync2 below vrf_slice" $(SYNC2_COUNT_FAULT_DIR)/count.log
	test ! -e $(SYNC2_COUNT_FAULT_DIR)/sync2.plusargs

# Each reset run is made three times: from power-up as written, and with clk
# started after the second clk_reg edge and reads abandoned by rst_reg_n at
# every step of the handshake, with clk_reg at 100 MHz and at 33.3 MHz.
RESET_LATE_CLOCK := +core_clock_delay=20000 +abandoned_transfers=96
RESET_LATE_CLOCK_SLOW := +reg_period=30000 +core_clock_delay=50000 +abandoned_transfers=96

# $(call reset_runs,NAME,LOG,ARGUMENTS)
define reset_runs
	$(VERIFY_SIM) $(1) $(2).log vrf_reset_tb $(3)
	$(VERIFY_SIM) $(1)-late-clock $(2)_late_clock.log vrf_reset_tb $(3) $(RESET_LATE_CLOCK)
	$(VERIFY_SIM) $(1)-late-clock-slow $(2)_late_clock_slow.log vrf_reset_tb $(3) $(RESET_LATE_CLOCK_SLOW)
endef

reset-rtl: $(TOP_RTL) $(RESET_TB) $(SYNC2_PLUSARGS)
	$(call reset_runs,reset-rtl,$(VERIFY_DIR)/reset_rtl,--args $(SYNC2_PLUSARGS) $(RESET_TB) $(TOP_RTL))

RESET_NETLIST_PROBES := tests/reset/vrf_reset_netlist_probes.sv

reset-netlist: $(VERIFY_NETLISTS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(SYNC2_PLUSARGS)
	$(call reset_runs,reset-netlist,$(VERIFY_DIR)/reset_netlist,--gates --args $(SYNC2_PLUSARGS) $(RESET_TB) \
	  $(RESET_NETLIST_PROBES) $(VERIFY_NETLISTS))

# The same run must fail on a copy of the RTL whose st_valid register has
# lost its reset.
RESET_FAULT_DIR := $(VERIFY_DIR)/faults/st_valid_unreset

check-reset-fault: $(TOP_RTL) $(RESET_TB) $(SYNC2_PLUSARGS) tests/cases/reset_st_valid_unreset.patch
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	cp -r rtl $(RESET_FAULT_DIR)/rtl
	patch -d $(RESET_FAULT_DIR) -p1 < tests/cases/reset_st_valid_unreset.patch
	! $(VERIFY_SIM) reset-fault $(RESET_FAULT_DIR)/reset.log vrf_reset_tb --args $(SYNC2_PLUSARGS) $(RESET_TB) \
	  $(addprefix $(RESET_FAULT_DIR)/,$(TOP_RTL))
	grep "^FAIL reset: " $(RESET_FAULT_DIR)/reset.log

# It must also fail on a copy of the RTL whose vrf_sync2 second stage has
# lost its clear, which keeps the unknown start of the request synchronizer
# into the handshake reset, and in the late-clock run the unknown acknowledge
# into the clk_reg reset.
RESET_SYNC2_FAULT_DIR := $(VERIFY_DIR)/faults/sync2_stage2_unreset

check-reset-sync2-fault: $(TOP_RTL) $(RESET_TB) $(SYNC2_PLUSARGS) tests/cases/reset_sync2_stage2_unreset.patch
	rm -rf $(RESET_SYNC2_FAULT_DIR) && mkdir -p $(RESET_SYNC2_FAULT_DIR)
	cp -r rtl $(RESET_SYNC2_FAULT_DIR)/rtl
	patch -d $(RESET_SYNC2_FAULT_DIR) -p1 < tests/cases/reset_sync2_stage2_unreset.patch
	! $(VERIFY_SIM) reset-sync2-fault $(RESET_SYNC2_FAULT_DIR)/reset.log vrf_reset_tb --args $(SYNC2_PLUSARGS) \
	  $(RESET_TB) $(addprefix $(RESET_SYNC2_FAULT_DIR)/,$(TOP_RTL))
	grep "^FAIL reset: " $(RESET_SYNC2_FAULT_DIR)/reset.log
	grep -m 1 "u_req_sync.u_probe.sync2_reset_value: q x" $(RESET_SYNC2_FAULT_DIR)/reset.log
	! $(VERIFY_SIM) reset-sync2-fault-late-clock $(RESET_SYNC2_FAULT_DIR)/reset_late_clock.log vrf_reset_tb \
	  --args $(SYNC2_PLUSARGS) $(RESET_TB) $(addprefix $(RESET_SYNC2_FAULT_DIR)/,$(TOP_RTL)) $(RESET_LATE_CLOCK)
	grep -m 1 "u_ack_sync.u_probe.sync2_reset_value: q x" $(RESET_SYNC2_FAULT_DIR)/reset_late_clock.log

# The late-clock run must fail on a copy of the RTL whose reg_ack register has
# lost its clear, which passes a high acknowledge synchronizer into the reset
# when a read is abandoned with the acknowledge up.
RESET_PORT_FAULT_DIR := $(VERIFY_DIR)/faults/reg_ack_unreset

check-reset-port-fault: $(TOP_RTL) $(RESET_TB) $(SYNC2_PLUSARGS) tests/cases/reset_reg_ack_unreset.patch
	rm -rf $(RESET_PORT_FAULT_DIR) && mkdir -p $(RESET_PORT_FAULT_DIR)
	cp -r rtl $(RESET_PORT_FAULT_DIR)/rtl
	patch -d $(RESET_PORT_FAULT_DIR) -p1 < tests/cases/reset_reg_ack_unreset.patch
	! $(VERIFY_SIM) reset-port-fault $(RESET_PORT_FAULT_DIR)/reset.log vrf_reset_tb --args $(SYNC2_PLUSARGS) \
	  $(RESET_TB) $(addprefix $(RESET_PORT_FAULT_DIR)/,$(TOP_RTL)) $(RESET_LATE_CLOCK)
	grep "^FAIL reset: " $(RESET_PORT_FAULT_DIR)/reset.log
	grep -m 1 "reg_ack 1 reg_rdata 00000000 after a register port reset" $(RESET_PORT_FAULT_DIR)/reset.log

# The netlist run must fail on a copy of the routed top whose core reset
# synchronizer asserts asynchronously, as it did before the fix for review case S1.
RESET_NETLIST_FAULT_DIR := $(VERIFY_DIR)/faults/reset_sync_async_assert

check-reset-netlist-fault: $(VERIFY_NETLISTS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(SYNC2_PLUSARGS) \
  tests/cases/reset_sync_async_assert.py
	rm -rf $(RESET_NETLIST_FAULT_DIR) && mkdir -p $(RESET_NETLIST_FAULT_DIR)
	python3 tests/cases/reset_sync_async_assert.py $(VERIFY_DIR)/vrf_top.v $(RESET_NETLIST_FAULT_DIR)/vrf_top.v \
	  u_reset_dist.u_reset_sync.stage2 rst_n
	! $(VERIFY_SIM) reset-netlist-fault $(RESET_NETLIST_FAULT_DIR)/reset.log vrf_reset_tb --gates \
	  --args $(SYNC2_PLUSARGS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(RESET_NETLIST_FAULT_DIR)/vrf_top.v \
	  $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v
	grep "^FAIL reset: " $(RESET_NETLIST_FAULT_DIR)/reset.log
	grep -m 1 "u_core_reset_sync.reset_sync_at_clock_edge: rst_sync_n went to 0" $(RESET_NETLIST_FAULT_DIR)/reset.log

# The netlist run must fail on a copy of the routed top whose request
# synchronizer's second flop takes the first with no clear, and on a copy of
# the netlist probes that has lost the acknowledge synchronizer's probe. The
# late-clock run must also fail on that copy with a 1 in reset, which only the
# reads abandoned with the request high can give.
RESET_NETLIST_SYNC2_FAULT_DIR := $(VERIFY_DIR)/faults/sync2_clear_removed
RESET_PROBE_DROPPED_DIR := $(VERIFY_DIR)/faults/sync2_probe_dropped

check-reset-netlist-sync2-fault: $(VERIFY_NETLISTS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(SYNC2_PLUSARGS) \
  tests/cases/sync2_clear_removed.py tests/cases/netlist_probe_dropped.py
	rm -rf $(RESET_NETLIST_SYNC2_FAULT_DIR) && mkdir -p $(RESET_NETLIST_SYNC2_FAULT_DIR)
	python3 tests/cases/sync2_clear_removed.py $(VERIFY_DIR)/vrf_top.v $(RESET_NETLIST_SYNC2_FAULT_DIR)/vrf_top.v \
	  u_regport.u_req_sync
	! $(VERIFY_SIM) reset-netlist-sync2-fault $(RESET_NETLIST_SYNC2_FAULT_DIR)/reset.log vrf_reset_tb --gates \
	  --args $(SYNC2_PLUSARGS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(RESET_NETLIST_SYNC2_FAULT_DIR)/vrf_top.v \
	  $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v
	grep "^FAIL reset: " $(RESET_NETLIST_SYNC2_FAULT_DIR)/reset.log
	grep -m 1 "u_req_sync.sync2_reset_value: q x" $(RESET_NETLIST_SYNC2_FAULT_DIR)/reset.log
	! $(VERIFY_SIM) reset-netlist-sync2-fault-late-clock $(RESET_NETLIST_SYNC2_FAULT_DIR)/reset_late_clock.log \
	  vrf_reset_tb --gates --args $(SYNC2_PLUSARGS) $(RESET_TB) $(RESET_NETLIST_PROBES) \
	  $(RESET_NETLIST_SYNC2_FAULT_DIR)/vrf_top.v $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v $(RESET_LATE_CLOCK)
	grep -m 1 "u_req_sync.sync2_reset_value: q 1" $(RESET_NETLIST_SYNC2_FAULT_DIR)/reset_late_clock.log
	rm -rf $(RESET_PROBE_DROPPED_DIR) && mkdir -p $(RESET_PROBE_DROPPED_DIR)
	python3 tests/cases/netlist_probe_dropped.py $(RESET_NETLIST_PROBES) \
	  $(RESET_PROBE_DROPPED_DIR)/vrf_reset_netlist_probes.sv u_ack_sync
	! $(VERIFY_SIM) reset-probe-dropped $(RESET_PROBE_DROPPED_DIR)/reset.log vrf_reset_tb --gates \
	  --args $(SYNC2_PLUSARGS) $(RESET_TB) $(RESET_PROBE_DROPPED_DIR)/vrf_reset_netlist_probes.sv $(VERIFY_NETLISTS)
	grep "^FAIL reset: " $(RESET_PROBE_DROPPED_DIR)/reset.log
	grep -m 1 "vrf_sync2 probes bound for" $(RESET_PROBE_DROPPED_DIR)/reset.log

# The late-clock run must fail on a copy of the routed top whose acknowledge
# synchronizer's second flop has lost its clear. Its first stage holds the
# power-up value of acknowledge at P3, because clk has not yet run, and the
# second stage passes it on into the reset.
RESET_ACK_SYNC2_FAULT_DIR := $(VERIFY_DIR)/faults/ack_sync2_clear_removed

check-reset-netlist-ack-sync2-fault: $(VERIFY_NETLISTS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(SYNC2_PLUSARGS) \
  tests/cases/sync2_clear_removed.py
	rm -rf $(RESET_ACK_SYNC2_FAULT_DIR) && mkdir -p $(RESET_ACK_SYNC2_FAULT_DIR)
	python3 tests/cases/sync2_clear_removed.py $(VERIFY_DIR)/vrf_top.v $(RESET_ACK_SYNC2_FAULT_DIR)/vrf_top.v \
	  u_regport.u_ack_sync
	! $(VERIFY_SIM) reset-netlist-ack-sync2-fault $(RESET_ACK_SYNC2_FAULT_DIR)/reset.log vrf_reset_tb --gates \
	  --args $(SYNC2_PLUSARGS) $(RESET_TB) $(RESET_NETLIST_PROBES) $(RESET_ACK_SYNC2_FAULT_DIR)/vrf_top.v \
	  $(VERIFY_DIR)/vrf_slice.v $(VERIFY_DIR)/cell_variants.v $(RESET_LATE_CLOCK)
	grep "^FAIL reset: " $(RESET_ACK_SYNC2_FAULT_DIR)/reset.log
	grep -m 1 "u_ack_sync.sync2_reset_value: q x" $(RESET_ACK_SYNC2_FAULT_DIR)/reset.log

# Every run of the testbench, in four states on the RTL of the top, beside
# the sign-off bench's two-state runs: a register that starts unknown and
# reaches a checked output fails a run.
BENCH_FILES := model/vrf_model.sv tb/vrf_tb.sv
BENCH_DIR := $(VERIFY_DIR)/bench

define bench_runs
	rm -rf $(2) && mkdir -p $(2)
	n=0; failed=0; while read -r arguments; do \
	  n=$$((n + 1)); \
	  $(VERIFY_SIM) bench-$$n $(2)/run$$n.log vrf_tb $(1) $(BENCH_FILES) $(3) $$arguments || failed=$$((failed + 1)); \
	done < tb/runs.txt; \
	echo "$$n runs, $$failed failed"; [ $$n -gt 0 ] && [ $$failed -eq 0 ]
endef

bench-four-state: $(TOP_RTL) $(BENCH_FILES) tb/runs.txt
	$(call bench_runs,$(TOP_RTL),$(BENCH_DIR))

# The runs must fail on a copy of the RTL whose event counters have lost
# their reset: they read as unknown until an event or a clear.
BENCH_FAULT_DIR := $(VERIFY_DIR)/faults/count_unreset

check-bench-four-state-fault: $(TOP_RTL) $(BENCH_FILES) tb/runs.txt tests/cases/count_unreset.patch
	rm -rf $(BENCH_FAULT_DIR) && mkdir -p $(BENCH_FAULT_DIR)
	cp -r rtl $(BENCH_FAULT_DIR)/rtl
	patch -d $(BENCH_FAULT_DIR) -p1 < tests/cases/count_unreset.patch
	! $(VERIFY_SIM) bench-fault $(BENCH_FAULT_DIR)/directed.log vrf_tb \
	  $(addprefix $(BENCH_FAULT_DIR)/,$(TOP_RTL)) $(BENCH_FILES) +test=directed +seed=1 \
	  > $(BENCH_FAULT_DIR)/verdict.log
	cat $(BENCH_FAULT_DIR)/verdict.log
	grep "^FAIL bench-fault: testbench verdict" $(BENCH_FAULT_DIR)/verdict.log
	grep -m 1 "^MISMATCH .*reg_rdata 0000xxxx" $(BENCH_FAULT_DIR)/directed.log
