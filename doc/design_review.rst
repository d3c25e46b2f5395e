Nooksack-VRF design review
==========================

The design plan was reviewed before any design work, against the block owner's requirements, by reviewers who had no part in writing it and were given only the requirements and the plan.
They worked concrete cases through it step by step: ordinary operation, limits, errors and mode changes, area and pin counts against the floorplan, timing budgets across the level boundary and the corners, the clock and power plans, and the design's own hazards.
They recomputed the plan's budgets and reported only faults that they could show with a failing case.
The plan was then fixed, and the design plan and the interface specification carry every fix below.

A finding is covered once the named bench run or flow check exists and passes.
Where the covering run or check does not exist yet, the finding is marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top's flops left reset at the synchronizer output, two edges before the slices. An operation in the first accepted cycle had its load write and its R2 enable cleared in the slice input registers, while the top's store pipeline still raised ``st_valid`` with stale slice data and no store check.
     - serious
     - The top's core flops take the reset through the same two registers as the slices, and both levels leave reset at one edge. The interface specification states the first accepting edge.
     - Reset run ``r1_reset_core``, which offers operations in every cycle across each core reset, checks the first accepting edge and the first store, and compares every output with the model. It passes on the RTL (run record Bench, coverage and mutants at the top) and on the synthesized and routed netlists in the top's first whole sign-off run (run record Top routing and layout stream). The four-state reset simulation adds that no control output is unknown after reset (run record Scan shift and reset simulation).
   * - R2
     - A register-amount shift read an amount byte that had been corrupted in storage (3 read as 7). The residue prediction used the same wrong amount, the writeback check passed, and a wrong result was written with consistent residues.
     - serious
     - A shift amount checker in each slice recomputes the residue of R1 byte 0 for register-amount shifts and reports with the writeback check. Immediate shifts mask it.
     - Injection run ``inject``, in which ``INJ_SA`` on a register-amount shift gives a retry and on an immediate shift gives none, for every slice. It passes on the RTL (run record Bench, coverage and mutants at the top) and on both netlists in the top's first whole sign-off run.
   * - R3
     - A permute of v5 and a store of v5 in one operation word, with v5 corrupted, fail together in every cycle. A single retry tag must either drop one of the two or queue them, and a queue passes the 3-cycle retry limit by the third word.
     - serious
     - Two retry channels, ``retry_req`` with ``retry_tag`` for execute operations and ``retry_st_req`` with ``retry_st_tag`` for store reads, each at a fixed latency.
     - Injection run ``inject``, whose burst fails both checks in every cycle (16 execute and 16 store retries) and checks both tags and both latencies. It passes on the RTL (run record Bench, coverage and mutants at the top) and on both netlists in the top's first whole sign-off run.
   * - R4
     - ``rst_n`` fell while the ``clk`` side was acknowledging a register read. The acknowledge and the read data hold cleared within three ``clk`` edges, and depending on where the reset fell the ``clk_reg`` side captured zero or changing data, or missed the acknowledge.
     - serious
     - The ``clk`` side of the handshake is reset by ``rst_reg_n`` through its own synchronizer into ``clk``. The core reset only holds back new acknowledgements, and an acknowledged access always completes.
     - Reset run ``r4_reset_transfer``, with ``rst_n`` asserted at its minimum length at each offset within a register transfer and the read data and register contents checked. It passes on the RTL (run record Bench, coverage and mutants at the top) and on both netlists in the top's first whole sign-off run.
   * - R5
     - Chains stitched in placement order can put the first stage of a request or acknowledge synchronizer behind another scan flop or the lockup latch. The sign-off crossings check then fails only after layout.
     - serious
     - No synchronizer flop (reset, request or acknowledge) is stitched into a chain.
     - The floorplan and scan check finds no synchronizer flop in a chain and none made a scan flop, and fails on the fault case that splices the first request synchronizer flop into chain 16 (run record Top scan and placement). It passes again on the routed top (run record Top routing and layout stream). The sign-off crossings check passed its reset and synchronizer items on the routed top in the first whole run and failed only on a ``shift`` entry for ``scan_en`` that matched nothing, which has been removed. A passing crossings check on the final layout is open.
   * - R6
     - The plan held the IR drop at the workload's power, in which only two register file entries of a slice are clocked. With every clock gate open, as the requirement's peak workload states, power is estimated at up to 1.6 times higher, and a grid that just met 1.8% (top) and 0.6% (slice) at the workload's power would drop up to 4.8% at 1.25 times the true peak.
     - serious
     - The drop limits at the workload's power are tightened to 1.1% for the top and 0.4% for the slice. A project script measures each level's power with every gate open and reports the drop scaled to 1.25 times that power, held to 3%.
     - Sign-off IR check of each level and the IR-drop scaling script. The slice meets its share at 0.27% (run record Slice back end to GDS). On the final layouts the slice drops 0.195% and the top 0.763% on VDD and 0.628% on VSS at the workload, and the project's check of 1.25 times the all-gates-open power, solved with the power of each instance (case S3 below), reads 2.02% on VDD and 2.04% on VSS against 3% (run record Release 1.0). Closed.
   * - R7
     - The sign-off cell ceilings (52,000 for the slice and 32,000 for the top) together with the size check's factor of 1.5 let synthesis reach three times the estimates.
     - minor
     - No change to the ceilings, which are twice each estimate because synthesis settings alone can move the count by half. ``ENTRIES`` is set to bring the placed count nearest the estimates, and the README reports the placed instances against 224,000.
     - Sign-off size check, which counts 13,233 slice cells against 52,000 (run record Slice back end to GDS) and 11,240 top cells against 32,000 (the top's first whole sign-off run, in run record Top routing and layout stream). ``ENTRIES`` is 80, the nearest the allowed range comes to the estimate (run record Slice first synthesis), and the README reports the placed count.
   * - R8
     - A clock trunk fed from the west end put the east store and retry registers 160 to 195 ps after the west input registers at SS, far outside the spread that the sign-off clocks check allows registers on port paths.
     - serious
     - ``clk`` is carried to the centre of the spine and distributed by a balanced tree with matched column taps. Every top register, port registers included, is balanced to the slice pins' latency plus the slice's insertion delay (150 ps planned, 186 ps on the routed slice).
     - Sign-off clocks check on the top, which held the port registers within 14.7 ps of their mean at SS against 41.7 ps in the first whole run, on the layout whose port registers were out of their columns. Flat timing of the routed top puts the top registers' mean 6.5 ps after the slice registers' mean at SS, and the flow reads the port registers within 9.3 ps of their mean (run record Top routing and layout stream). The clocks check on the final layout runs with the rest of the top's sign-off.
   * - R9
     - The X2 budget assumed 270 um of broadcast, but the floorplan gives about 380 um once the spine crossing and the detour around the keep-out are counted, which adds about 70 ps at SS.
     - moderate
     - The X2 and D budgets are restated at 380 um (about 560 ps and 460 ps derated). The balanced column taps are a precondition of the X2 budget.
     - Timing at SS of the X2 and D paths on the placed top, with the slice's Liberty view and ideal clocks rather than flat. X2 arrives at 730.6 ps against 560 ps and D at 669.2 ps against 460 ps, both inside the 808 ps of the cycle (run record Top first placement), and with the port columns kept a load lane reaches 749.6 ps (run record Top scan and placement). Flat timing of the routed top meets the cycle at SS with 5.9 ps to spare (run record Top routing and layout stream). The budgets are exceeded, as the design plan states in section Budgets.

Second review
-------------

A second review of the plan raised the cases below.
The interface specification carries each fix, and the RTL was changed for S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rst_n`` falls a few picoseconds before a ``clk`` edge. The core synchronizer cleared its output at once, and that output feeds the four column reset registers, so two columns could take the reset at that edge and two at the next, and half the slices write an entry that the other half do not. ``rst_reg_n`` has the same fault on the ``clk`` side of the handshake, where the reset cuts the access directly and a write cut near an edge can update part of a register.
     - serious
     - Assertion passes both synchronizer flops as release does, so each synchronizer output changes only at a rising edge of its own clock. The core is now in reset from the fifth edge after ``rst_n`` falls, the release timing is unchanged, and the minimum lengths are two periods of the sampling clock. The port's held address and write data stay unreset.
     - The four-state reset simulation binds ``reset_sync_at_clock_edge`` to the three reset synchronizers and ``column_reset_equal`` to the column registers, and pulses both resets from random points of their clock periods. It passes on the RTL and fails on the synchronizer before the change. In zero-delay simulation ``column_reset_equal`` can fail only on a changed distribution, and it does on a copy whose columns 2 and 3 take the reset one edge late. The sign-off command refuses a testbench that reaches inside the design, so these probes are not part of its bench runs. The testbench pulses both resets from random points and at their minimum lengths in runs ``r1_reset_core``, ``r4_reset_transfer``, ``reset_reg`` and ``reset_both``, and ``r1_store_through_e4`` and ``r1_quiet_from_e5`` check at the ports the edge at which the core enters reset. ``r1_reset_core`` also applies pulses of one period, which are sampled low at a single edge, as a minimum-length pulse is when its other edge falls inside the first flop's setup or hold window. All four runs pass on the RTL in the sign-off command's bench at both levels, and all but ``reset_reg`` fail on the synchronizer before the change.
   * - S2
     - A permute to v5 accepted at edge 0 writes W1 at edge 6, and a load to v5 accepted at edge 4 writes W0 at the same edge. The register file kept the result of the older permute and lost the younger load.
     - serious
     - W0 is written when both ports write one entry at one edge. A load to the destination of a pending execute must be accepted at least four cycles after that execute, because an earlier load would be written before the result and replaced by it.
     - Directed test ``directed_load_over_result`` in run ``directed``, which meets a result of every execute kind with a load four cycles younger and reads the entry back with a store (``collision_load_wins``). It passes on the RTL in the sign-off command's bench at both levels and fails on the register file before the change. The random stimulus keeps the load spacing, and ``load_after_execute_spacing`` checks every word on ``op_bus`` against it.
   * - S4
     - A load has two valids, ``ld_op`` on the operation bus and ``ld_valid`` with the data. The case of one without the other was worked through.
     - no fault
     - No change to the design. The interface specification already wrote a load only when both are 1 at one edge, and the RTL does so. The specification now also states that a lone valid is not reported and that the sender must present both at one edge, and the integration notes' issue rules repeat it.
     - Directed test ``directed_load_valids`` in run ``directed``, which offers ``ld_op`` alone and ``ld_valid`` alone with other data, in one word and split over two, then both together. The entry is unchanged by the lone valids (``load_lone_valid_ignored``) and written by both (``load_both_valids_written``), and the first-error record and the five counters do not change (``load_valids_no_events``). It passes on the RTL as it stands, in the sign-off command's bench at both levels.

Case S3 of the second review
----------------------------

The project's drop check scaled each level's drop at the workload by the level's total power ratio with every clock gate open.
That holds only if the current keeps its distribution, and opening the gates adds current mostly in the register file's clock load, so the drop there can rise far more than the total.
The check now solves both grids with the power of each instance at the all-gates-open activity.
For each slice copy the top's drop at that copy's supply pins is added to the slice's worst drop, the top's own cells are taken alone, and the worst of these at 1.25 times is held to 3% on each rail.
The same solver with the workload's activity alone must agree with sign-off's drop within 10%, and on these layouts it reproduces it exactly.

On the current layouts the slice's worst point moves into the register file's clock leaves, where the drop rises 11.5 times against 2.49 times in power.
On the layouts of the previous whole runs the held figure was 2.17% on VDD and 2.21% on VSS, both at the pins of ``u_slice_6`` (run record Drop by location at the all-gates-open power), 2.13% and 2.12% after the rebuild for the second review (run record Rebuild after the second plan review), 2.02% and 2.04% on the layouts of run record Slice core between placement and routing, and the same on the released layouts (run record Release 1.0), so the requirement is met.
The top's solver ties a slice's pins to one node, so the sum leaves out the spread of the top's drop over a slice's area.
The check therefore also solves both levels as one grid, each slice's cells and supply wiring in place of its block and each cell with its own power, and holds that figure to 3% as well.
On the released layouts the one grid reads 1.65% on VDD and 1.89% on VSS, below the sum on both rails, with the worst points at the register file's clock gates of ``u_slice_4`` and ``u_slice_6`` (run records Drop of both levels as one grid and Release 1.0).

Review of the release 1.1 plan
------------------------------

Release 1.1 lowers the power at the workload and keeps the function, ports, pipeline, outline and every target of release 1.0.
One reading of its plan against the requirements and the released design raised the five faults below, and the plan was corrected for each before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An entry's 40 scan flops make a row of 54 um, the span measured in release 1.0, so a compact entry splits every bit lane into several columns and lengthens each read tree and write-data net. Kept in bit order, a 54 um entry still needs several leaves, so the tree size would still follow the builder's mode.
     - serious
     - Both arrangements were placed and clocked on the changed netlist. Bit-order rows were kept: one entry a row, the gate at its centre driving one buffer for each half, the gates fed from a fixed spine, so the builder works only above the gates.
     - Run record Register file placement and the slice clock tree: rows against blocks and the release 1.0 flow by gated-net span, buffers behind each gate (2 against 3 to 6), wire, power, setup and hold
   * - P2
     - The new select takes the W1 hit to the 40 D selects of its entry, where release 1.0 used it only at the gate enable, on a path with no recorded slack.
     - minor
     - The write path was budgeted from release 1.0's sign-off slacks before the change: W0 to the D pins +95.8 ps, W1 sources +100.8 ps, gate enables +104.1 ps at SS.
     - ``make write-path-timing`` on both releases' sign-off runs. In release 1.1 the W1 address and enable reach the D pins with +152.9 ps, the W0 sources with +91.6 ps and the gate enables with +89.7 ps (run record Power at the workload)
   * - P3
     - With eight slices at 3.70 mW, a block target of 43.0 mW left 0.05 mW for any growth of the top's own cells.
     - minor
     - Targets set at 3.65 mW a slice, 13.35 mW for the top's own cells and 42.6 mW for the block.
     - Power check of both levels' sign-off runs (run record Release 1.1)
   * - P4
     - The plan said both write buses reach the idle D pins, where an idle entry's D follows W1 data only.
     - minor
     - Plan corrected. The estimate stands, because W1 data toggles about half its bits a cycle.
     - ``make power-breakdown``: the selects drew 0.549 mW and the flops' data pins 0.453 mW a slice in release 1.0, and 0.056 mW and 0.028 mW in release 1.1 (run record Power at the workload)
   * - P5
     - The three cores of the tree study were growth factors on the netlist's area, so a changed netlist would have given other cores.
     - minor
     - The core is now given as dimensions, and the tree is measured on 72.90, 73.44 and 73.98 um a side with one netlist.
     - Run record Register file placement and the slice clock tree: 240, 249 and 247 tree buffers, within 3.8% of each other

Review of the release 1.2 plan
------------------------------

Release 1.2 adds speed grade 1300 (769.2 ps) on one layout of each level, signed off at both grades.
One reading of its plan against the requirements, the locked limits of both grades and the released design raised the faults below, and the plan was corrected for each before any change was made.
Every change of the release then took its reason from the run record Release 1.1 at 769.2 ps, which timed release 1.1's layouts at the new period class by class.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan counted a shorter clock trunk as the main gain on D and the store read, but reconvergence credit returns most of the trunk's derate, and a uniform offset of the slices moves the store read back by the same amount.
     - serious
     - D and the store read were to get a west-to-east gradient with the port registers kept within 38.5 ps of their mean, and the lane repeaters were to be sized for what it leaves.
     - Run record Column gradient of the top's clock: a gradient on the slices' clock pins gave D +18.5 ps and cost the ``ld_`` inputs 55.2 ps in flat timing, so it was not taken. The rebuilt top meets D by +25.5 ps and the store read by +28.7 ps in flat timing at 769.2 ps without it (layouts of commit 976f0bc). Run record Repeaters for the top's long lanes: the repeater study and a rebuffered copy of release 1.1's store lanes (store read +204 ps at placement), not taken for the same reason
   * - G2
     - Raising the slice's minimum input budgets in the ``func`` constraints alone is undone by the shift pass, and the slice configuration's entries cap the minimum at 0 ps in both modes.
     - serious
     - Raised minimums in both modes' constraints and the configuration's entries, derived from the top's layout at FF, checked by flat hold at FF in both modes over all eight slices.
     - Run record Minimum input budgets of the slice: earliest arrivals 37 to 76 ps at FF (``make slice-input-arrivals``), 236 of each slice's 369 hold cells behind its inputs. Release 1.2 did not raise them, on the mistaken reading that the slice's locked limits hold every minimum at 0 ps in ``shift`` (finding R1). Release 1.3 raises them (design plan, section Hold cells), and flat hold at FF in both modes over all eight slices is part of ``make flat-top`` at both grades
   * - G3
     - A top at 14.55 mW at 1.3 GHz passes the plan's first figure and draws about 13.43 mW at 1.2 GHz, over release 1.1's 13.35 mW on the same layout.
     - serious
     - 13.35 mW at 1.2 GHz binds, 14.46 mW at 1.3 GHz, both measured at every trial that changes the top's drive.
     - Power check of the top's sign-off at both grades (run record Release 1.2): the top's own cells draw 13.930 mW at 1.3 GHz and 12.861 mW at 1.2 GHz. A build whose clock tree came out at 292 buffers drew 15.188 and 14.022 mW and was replaced by one with bounded leaf clusters (187 buffers)
   * - G4
     - With one design file at 833.3 ps the bench and workload of grade 1300 would run at 1.2 GHz, and a top configuration that finds the slice's run by its GDS alone can take the other grade's run.
     - serious
     - Each grade has its own design file (``designs/*_1300.json``, written by ``flow/grade/design_json.py``), and each top configuration names its own grade's slice run as the slice's report.
     - The four sign-off runs of the release, each top run reading the slice run of its grade (run record Release 1.2): the top counted each slice at 3.306 mW at grade 1300 and 3.050 mW at grade 1200
   * - G5
     - The slack table took its classes from release 1.0's layouts, the slice's own slack hid what flat timing loses, the ``op_bus`` budget's fall was understated, and the lanes were planned on M5 to M7.
     - minor
     - Table rebuilt from release 1.1 in flat timing, read select restructured, lanes on M4 and M6.
     - Run record Release 1.1 at 769.2 ps. The slice's worst path there was the shift unit (+1.6 ps at its sign-off, -7.1 ps flat), and the read select met by +10.0 and +19.9 ps. The read select is a tree over groups of four entries (run record Read select tree, ``make equiv-regfile-tree`` and its fault case in CI)

Review of the release 1.3 plan
------------------------------

Release 1.3 removes the hold cells that no path needs, at their causes, on release 1.2's function, ports, outlines and locked limits.
A reading of release 1.2 (R1) and one review of the plan (H1 to H5) raised the findings below, and every change of the release takes its reason from the run record Hold trace of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Release 1.2's documents said that the slice's locked limits hold every input's minimum at 0 ps in ``shift``. The locked limits of both grades hold no port entry, and the ``*`` entry and the functional entries with a first figure of 0.0 are in the slice's own configuration.
     - serious
     - The README and the run record Minimum input budgets of the slice are corrected, and the minimums are raised (H1).
     - The lock and sdc checks of the slice's sign-off at both grades with the raised entries (run record Release 1.3)
   * - H1
     - The top wires each slice's ``scan_in`` and ``scan_en`` straight to its own pins, so one raised minimum for every input would move the padding of the chain pins into the top rather than remove it.
     - serious
     - Minimums raised only on the inputs that the top's registers drive, by group in both modes' constraints and the configuration's entries; ``scan_in``, ``scan_en`` and ``scan_mode`` keep 0 ps by a named entry; ``make slice-input-arrivals`` reports the chain pins from the top's pins and names what drives each group.
     - Flat hold at FF in both modes over all eight slices (``make flat-top``, worst slice input path from the top's registers +21.5 ps, ``make flat-endpoints``); the top's sign-off through the slice's models; hold cells of both levels by class (``make hold-sources-top``, ``make hold-sources-slice``): slice 369 to 67, none behind the driven inputs, top 2,619 to 1,148 (run record Release 1.3)
   * - H2
     - The corner swing of the ``ld_`` capture registers was read from flat timing, whose mean counts the slices' registers and half of whose swing is derate.
     - serious
     - The swing is measured in the top's own constraints, split into nominal skew and derate, and the clock is changed only above about 16 ps of nominal swing.
     - Run record Hold trace of release 1.2, section Port-column clocking: 11.6 ps at FF and 19.5 ps at SS, a swing of 7.9 ps, so no clock change
   * - H3
     - A fixed 15 ps input margin stood for flat timing's earlier mean, while sign-off reads up to 5 ps either side of the flow.
     - serious
     - Margins by class from the measured offsets between the flow, sign-off and flat timing, plus the 5 ps spread, each written down with its figures.
     - Design plan, section Hold cells, and run record Release 1.3, section Derivation of the margins; hold at FF of both grades, both modes, sign-off and flat, in the release run
   * - H4
     - Release 1.2 met the ``ld_`` setup, power and port-spread targets unchanged, while the west ports alone could shed about 960 cells.
     - minor
     - Targets by class: ``ld_`` setup at least +60 ps at grade 1300, at most 1,200 hold cells on the west ports, the hold cells' power falling with their count.
     - The release run's sign-off and hold-cell trace (run record Release 1.3): 962 west port cells; ``ld_data`` +74.0 ps at sign-off of grade 1300, while ``ld_valid`` to the load lanes' clock gate stays at +32.6 ps, an open item; the hold cells' power falls from 0.997 to 0.518 mW
   * - H5
     - The cause table counted global-route cells again beside their classes and used release 1.0's trace.
     - minor
     - One row a class from a trace of release 1.2, each cell counted once, as the release's first step.
     - Run record Hold trace of release 1.2

Reading of the landed design
----------------------------

A reading of the signed-off design, its layouts and its documents raised ten more findings.
None changed the architecture, so the plan needed no new review, and none was met by easing a check or a target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - id
     - finding
     - cause and fix
     - covered by
   * - L1
     - The top grew by 21% from placement to routing, 2,165 cells of it in hold repair after the tree.
     - 1,992 of those cells sat on the west port inputs, whose decode registers hang two buffer levels below their clock gates while the port budgets count from the mean arrival. The tree step now feeds two of the three gates from one level higher, within 30 ps of the mean in its own estimate.
     - Run record Cell growth from placement to routing, and the clocks check of the top's sign-off, which holds the port registers within 5% of the period of the mean
   * - L2
     - Three nearly equal slice cores gave clock trees of 311, 438 and 274 buffers.
     - The tree builder falls into a fine or a coarse leaf mode, and the core size only tips it. No setting tried kept the size within 5% across the cores without a later tree, so the flow is unchanged, and the routed slice would stay inside the utilization band in either mode. Release 1.1 fixed it at its cause: the register file is placed in rows, each gate drives its row through two buffers, and the builder balances only above the gates (findings P1 and P5).
     - Run record Slice clock tree size, and the utilization check of the placed and routed slice
   * - L3
     - ``scan_in[17]`` was timed against ``clk`` in ``func``, but its first flop is on ``clk_reg``.
     - Both modes' constraints count it from the mean arrival of ``clk_reg``, and the flow's repair keeps its own input delay. The sign-off configuration cannot set the port's ``against`` key outside the locked limits, so its entry names the pin without it.
     - The sign-off command's sdc and slack checks of the top
   * - L4
     - The reset simulation of the netlists bound no synchronizer probe.
     - The probes are bound to the flops that synthesis keeps, and the run fails when none is bound.
     - ``make check-reset-netlist-fault`` (run record Reset probes on the netlist and the request synchronizer mutant)
   * - L5
     - One top mutant survived (the request synchronizer's clear).
     - No reset within the specification reaches it. The argument stands in the design plan's section Verification, and the bench run ``reset_reg_ratio`` tries every cycle of a transfer at the minimum reset length.
     - The same run record
   * - L6
     - The design plan gave the floorplan of an earlier die.
     - The slice positions, spine, keep-out and bump grid now come from the final floorplan.
     - Floorplan check of the final layouts, and the release run's record
   * - L7
     - The routed top picture showed outlines only.
     - Routed pictures of the top, of its spine around the keep-out and of the slice, and drop maps of each level.
     - ``make route-images drop-maps``
   * - L8
     - The top signed off with 16.5 ps of setup and 9.0 ps of hold, and flat timing with 6.2 ps of setup.
     - Each path class was read. The D path and the store read are set by the floorplan and the port budgets, and the ``scan_in[17]`` bound went with L3. The routed repair had stopped at a setup margin of 3 ps, which left one rebuild at +2.7 ps, and now repairs to 20 ps: the top signs off at +27.7 ps of setup and +8.5 ps of hold, and flat timing reads +28.2 ps and +8.5 ps. Hold is 0.5 ps below the earlier layouts, on a scan hop between two crossbar registers (``u_xbar.x1_ix_byte[0]`` to ``[2]``), which the routed repair holds to its margin of 3 ps.
     - Run record Timing margins by path class
   * - L9
     - Continuous integration took 21 to 35 minutes against an aim of 20.
     - Its independent steps run side by side at pinned thread counts.
     - Run record Continuous integration side by side
   * - L10
     - ``make signoff`` recorded flat timing without judging it, so release 1.1's layouts at 769.2 ps (-7.1 ps flat) would have passed it. The power at the workload, the hold buffers' power and the write path slacks were recorded the same way.
     - Flat timing fails on any negative setup or hold slack in any grade, mode and corner that it times, and prints the session and the worst path. The power targets are goals of each sign-off configuration, and the power breakdown fails on hold buffer power above release 1.2's and on a negative write path slack.
     - ``make flat-top-fault`` and ``make check-power-breakdown-faults`` in ``make signoff``, and its goals check (run record Judged figures in make signoff)
