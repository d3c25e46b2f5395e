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
     - Reset run, with an operation in the first accepting cycle and in each cycle before it, and the store data and the register write compared with the model. Open.
   * - R2
     - A register-amount shift read an amount byte that had been corrupted in storage (3 read as 7). The residue prediction used the same wrong amount, the writeback check passed, and a wrong result was written with consistent residues.
     - serious
     - A shift amount checker in each slice recomputes the residue of R1 byte 0 for register-amount shifts and reports with the writeback check. Immediate shifts mask it.
     - Injection run, in which ``INJ_SA`` on a register-amount shift gives a retry and on an immediate shift gives none. Open.
   * - R3
     - A permute of v5 and a store of v5 in one operation word, with v5 corrupted, fail together in every cycle. A single retry tag must either drop one of the two or queue them, and a queue passes the 3-cycle retry limit by the third word.
     - serious
     - Two retry channels, ``retry_req`` with ``retry_tag`` for execute operations and ``retry_st_req`` with ``retry_st_tag`` for store reads, each at a fixed latency.
     - Injection run, with both checks failing in every cycle of a burst and both tags and both latencies checked. Open.
   * - R4
     - ``rst_n`` fell while the ``clk`` side was acknowledging a register read. The acknowledge and the read data hold cleared within three ``clk`` edges, and depending on where the reset fell the ``clk_reg`` side captured zero or changing data, or missed the acknowledge.
     - serious
     - The ``clk`` side of the handshake is reset by ``rst_reg_n`` through its own synchronizer into ``clk``. The core reset only holds back new acknowledgements, and an acknowledged access always completes.
     - Reset run, with ``rst_n`` asserted at its minimum length in each cycle of a register transfer and the read data checked. Open.
   * - R5
     - Chains stitched in placement order can put the first stage of a request or acknowledge synchronizer behind another scan flop or the lockup latch. The sign-off crossings check then fails only after layout.
     - serious
     - No synchronizer flop (reset, request or acknowledge) is stitched into a chain.
     - Sign-off crossings check on the routed top, and the floorplan and scan check, which fails when a synchronizer flop is in a chain. Open.
   * - R6
     - The plan held the IR drop at the workload's power, in which only two register file entries of a slice are clocked. With every clock gate open, as the requirement's peak workload states, power is estimated at up to 1.6 times higher, and a grid that just met 1.8% (top) and 0.6% (slice) at the workload's power would drop up to 4.8% at 1.25 times the true peak.
     - serious
     - The drop limits at the workload's power are tightened to 1.1% for the top and 0.4% for the slice. A project script measures each level's power with every gate open and reports the drop scaled to 1.25 times that power, held to 3%.
     - Sign-off IR check of each level and the IR-drop scaling script. Open.
   * - R7
     - The sign-off cell ceilings (52,000 for the slice and 32,000 for the top) together with the size check's factor of 1.5 let synthesis reach three times the estimates.
     - minor
     - No change to the ceilings, which are twice each estimate because synthesis settings alone can move the count by half. ``ENTRIES`` is set to bring the placed count nearest the estimates, and the README reports the placed instances against 224,000.
     - Sign-off size check on the first synthesis of each level, and the placed count in the README. Open.
   * - R8
     - A clock trunk fed from the west end put the east store and retry registers 160 to 195 ps after the west input registers at SS, far outside the spread that the sign-off clocks check allows registers on port paths.
     - serious
     - ``clk`` is carried to the centre of the spine and distributed by a balanced tree with matched column taps. Every top register, port registers included, is balanced to the slice pins' latency plus the slice's 150 ps insertion delay.
     - Sign-off clocks check on the top, and flat timing across both levels. Open.
   * - R9
     - The X2 budget assumed 270 um of broadcast, but the floorplan gives about 380 um once the spine crossing and the detour around the keep-out are counted, which adds about 70 ps at SS.
     - moderate
     - The X2 and D budgets are restated at 380 um (about 560 ps and 460 ps derated). The balanced column taps are a precondition of the X2 budget.
     - Flat timing at SS of the X2 and D paths on the first placed run, kept in its run record. Open.
