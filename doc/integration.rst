Nooksack-VRF integration notes
==============================

Nooksack-VRF is delivered as the hard block ``vrf_top``, which contains eight placed copies of the hard block ``vrf_slice``.
One copy is placed in each core at the core's hottest spot, with its ports as the interface specification lists them and its pins on the sides given in the design plan, section Floorplan.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_top``
     - ``vrf_slice``, inside it
   * - outline
     - 353.430 um by 229.500 um (81,112 um²)
     - 75.600 um by 75.600 um
   * - core
     - the whole outline
     - 73.440 um by 73.440 um
   * - signal pins
     - 713, on the west, east and south edges
     - 251 on M5, 173 on the spine edge and 78 on the outer edge
   * - supply
     - M9 landings under the core bumps
     - M6 straps, 0.288 um wide at a pitch of 5.4 um
   * - signal routing
     - M2 to M7, with the slices crossed on M7 only
     - M2 to M6, with M1 to M6 closed in its LEF
   * - run record
     - Slice core between placement and routing
     - Slice core between placement and routing

The north edge of ``vrf_top`` has no pins.
The LEF abstract places the signal pins as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports, in order along the edge
   * - west
     - M4
     - 323
     - ``clk`` on the spine's centre line (y = 114.2 um), ``rst_n``, ``op_bus`` and ``ld_valid`` within the spine (y = 89.100 um to 139.320 um), ``ld_data[127:0]`` south of it and ``ld_data[255:128]`` north of it
   * - east
     - M4
     - 275
     - ``st_valid`` and the retry outputs within the spine, ``st_data[127:0]`` south of it and ``st_data[255:128]`` north of it
   * - south
     - M3
     - 115
     - the 77 register port pins (``clk_reg``, ``rst_reg_n``, ``reg_*``) under the west half of slice 2, the scan pins of each column's four chains under the channel east of that column (the east port column for the last), and ``scan_en``, ``scan_mode`` and chains 16 and 17 under the east half of slice 1
   * - over the die
     - M9
     - 2
     - ``VDD_bump`` and ``VSS_bump``, each made of 17 landings under the core bumps

The floorplan check finds every pin on its planned edge and none above M7 (run record Top routing and layout stream).
The south pins are on M3 because the block's own M5 straps run out to the die edge there.

Hand-off views
--------------

``make views`` writes the views of both levels from their filled layouts into ``build/views/vrf_slice`` and ``build/views/vrf_top``.
A layout that already exists is taken as it stands and only a missing one is built, so making the views never starts a rebuild of a signed-off level.
``make update-views`` copies the LEF and Liberty files to ``views/``, where they are committed for the chip team.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written from
   * - GDS
     - ``vrf_top.gds``, ``vrf_slice.gds``
     - the final streams, with the slices' own layouts merged into the top
   * - LEF abstract
     - ``vrf_top.lef``, ``vrf_slice.lef``
     - the filled layout
   * - Liberty timing model, mode ``func``
     - ``vrf_top_{ss,tt,ff}.lib``, ``vrf_slice_{ss,tt,ff}.lib``
     - one session for each corner, with only that corner's libraries loaded, then bounded against flat timing (see Timing models)
   * - Liberty timing model, mode ``shift``
     - ``vrf_top_shift_{ss,ff}.lib``, ``vrf_slice_shift_{ss,ff}.lib``
     - as the ``func`` models, from the shift constraints
   * - netlist
     - ``vrf_top.v``, ``vrf_slice.v``
     - the filled layout, with the stitched chains
   * - parasitics
     - ``vrf_top.spef``, ``vrf_slice.spef``
     - the kit's extraction rules
   * - SDC
     - ``sdc/vrf_top.func.grade1200.sdc``, ``sdc/vrf_top.func.grade1300.sdc``, the ``shift`` pair and the slice's four
     - the constraints that sign-off lists for each mode, one copy for each speed grade with the grade written in
   * - bump assignment
     - the bump assignment table
     - the top's grid
   * - IR report
     - the static IR drop report
     - the sign-off runs and the project's drop scripts

The kit has a single extraction model, so each level has one SPEF, which stands behind all three Liberty corners.

One set of views serves both speed grades.
The Liberty models are written from the constraints of grade 1300, and the only arcs that follow the period are the top's reset pins, which are bounded by one core period: their 769.2 ps bound is tighter than grade 1200's 833.3 ps, so the models hold at both grades.
Each grade has its own SDC, which differs only in the core period and the top's ``op_bus``, ``ld_``, ``st_`` and ``retry_`` budgets (interface specification, section Speed grades).

Abstracts
~~~~~~~~~

The slice's abstract closes M1 to M6 over its whole outline.
The top's abstract closes M1 to M8 over the die, except that M1 to M7 are left open over the monitor's keep-out.
M9 carries no obstruction, so the chip's own M9, the monitor's landing included, can pass between the core landings.
Each supply landing is 1.6 um wide and 30 um long on M9 (cut back to 1 um inside the die edge) and is centred under its bump, and the GDS labels carry the pin names.
The monitor's site has no landing.

Timing models
~~~~~~~~~~~~~

Each model is written from the constraints of its mode with the ``set_driving_cell`` lines taken out, because the model would otherwise count the clock port's driver into every arc.
The slice's model is written from its filled layout and parasitics.
The top's model is written with each slice as its own routed netlist and parasitics, as flat timing reads them, because the slice's Liberty view leaves out the load that the slice's clock tree puts on the top's.
The top's netlist has no supply ports, so that session takes ``VDD_bump`` and ``VSS_bump`` from the top's LEF abstract for the model's pg_pin groups.
Each corner of each mode is written in a session of its own.

The writer leaves the derates out of the clock-to-output arcs and the clock uncertainty out of the checks, and it times the reset pins' checks from the capture clock's latency, which their constraints ignore.
``flow/views/bound_model.py`` therefore rewrites the written tables as follows, with every figure rounded away from flat timing to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - tables
     - change
   * - clock to output, late, and the maximum clock tree path
     - multiplied by the late derate of the constraints (1.05)
   * - clock to output, early, and the minimum clock tree path
     - multiplied by the early derate (0.95)
   * - setup and hold checks
     - the setup (25 ps) or hold (8 ps) uncertainty added
   * - setup checks of ``rst_n`` and ``rst_reg_n`` in ``vrf_top``'s ``func`` models
     - replaced by the figure of the constraints' bound (833.3 ps without clock latency), timed in the writing session at data slews of 0 to 320 ps and clock slews of 0 and 320 ps, taking the larger clock slew figure and, for a table slew between two timed slews, the figure at the higher one
   * - every arc
     - raised, or lowered for an early arc, by its largest shortfall against the writing session's own port figures at 16 anchor points (below)

The anchor points are four clock slews (both ends of the model's widest slew axis, 40 ps and 240 ps), each with four pairs of data slew and load: 40 ps with 4 fF, 240 ps with 70 fF, the lowest slew with the highest load and the highest slew with the lowest load.
Load does not reach an input check and data slew does not reach a clock-to-output arc, so the four corners of every table are among the anchors.
The ends are needed because a table is linear between its indices and beyond its first and last one, and many tables stop short of the widest axis: the top's output tables start at their own pin's load (up to 3.2 fF) and are extrapolated down to 0.016 fF, and its check tables end at data slews of 311 to 320 ps.
With anchors at 40 and 240 ps alone, the bounded models missed flat timing there by up to 0.16 ps (run record Bounded timing models).
The written models, the reset bounds and the anchor figures of each session are kept in ``written/`` beside the views.

The late and early derates are each the same on cells and on nets, so multiplying a whole clock-to-output arc applies them exactly.
The models carry the block's derates and uncertainty, and the chip's own uncertainty and derates come on top wherever the chip's timing applies them to the models' arcs.
The constraints' exceptions between ``clk`` and ``clk_reg`` (a maximum delay of 833.3 ps without clock latency and no hold check, both ways) lie inside the block and are not written into the models.

The ``shift`` models are for timing scan shift at the block's ports.
In shift the tester drives ``clk`` and ``clk_reg`` in phase at 100 MHz with ``scan_mode`` at 1, and ``scan_en`` is left free, so the models hold the arcs of both shift and capture.
They are written at SS and FF from the shift constraints (``vrf_top.shift.sdc`` and ``vrf_slice.shift.sdc``) and bounded in the same way, without a reset bound, because those constraints time the reset pins as ordinary inputs.
The block's own shift constraints give every port 4.0 ns on each side of the 10 ns cycle, and the chip's shift constraints take the place of those budgets.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``make check-views``
     - the LEF, netlist and Liberty of each level have the same ports and directions, the LEF's supply pins are the Liberty's pg_pins, every port named in a listed SDC exists and is constrained, the LEF's outline and obstructions match the layout, each of the 34 core bumps lies on exactly one landing of its own net and none on the monitor's site, the top's GDS holds the slice's stream eight times, and the slice's LEF is the one the top's flow reads
   * - ``make check-views-fault``
     - the same check fails on a copy of the top's LEF with ``st_valid`` left out and the VDD landing of ``bump_1_0`` moved 10 um east
   * - the sign-off command's ``rebuilt`` check
     - the committed LEF and Liberty files equal the ones just built, the Liberty figures within 1% or 0.5 ps
   * - ``make check-views-route``, run by ``make views``
     - each level's LEF, read by the router as a macro in a wrapper die with one port for each signal pin (the slice in R0 and MX, the top in R0), is placed on the tracks and routed to every signal pin with no pin access error, no violation left and every net in one piece (run record LEF read back by the router)
   * - ``make check-views-route-fault``, run by ``make check-views-fault``
     - the same check stops on a slice LEF with ``clk`` half an M5 pitch off its track, on a top LEF with ``st_valid`` buried under the obstructions, and on a damaged routed wrapper
   * - ``make views-compare``
     - every arc of every model of both levels bounds flat timing at each of nine points spanning its tables, in ``func`` at SS, TT and FF and in ``shift`` at SS and FF, every model arc has a flat figure and every flat figure an arc, and every line of both is read
   * - ``make views-compare-fault``
     - the comparison fails on flat figures with the lines of ``st_valid`` left out and a line it cannot read, and on a copy of the top's SS model whose tightest late arc is lowered to 2 ps below flat timing

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times each routed level flat with the constraints of the mode, their derates and clock uncertainty included, and puts each port's figures beside the model's arcs.
The slice is timed from its own netlist and parasitics, and the top with each slice as its own routed netlist and parasitics (the inputs of ``make flat-top``).
Every port delay is set to 0 against its own clock at the port, so that a setup or hold figure is the check against the clock edge at the port and a clock-to-output figure is the arrival at the port.
Each level and mode is timed at three clock slews, three data slews and three loads: both ends of the widest table and the index that all tables share nearest the middle (0, 160 and 319.9 ps and 0.097, 46.08 and 92.16 fF for the slice, 0, 160 and 319.9 ps and 0.041, 92.16 and 184.32 fF for the top, whose output tables reach further).
A late arc or a setup or hold check bounds flat timing when it is at or above the flat figure, and an early arc when it is at or below, within the 0.01 ps to which the model is printed.
Between its anchor points a table is linear and flat timing is not, so every arc but a reset bound is moved 0.05 ps past its anchored figure, which covers the largest miss seen between anchors (0.013 ps).

The worst margins below are model less flat (flat less model for early arcs) over all ports and the nine points, in ps.
Release 1.0's figures compare its committed models with flat timing of its own layouts (run record Bounded timing models).
Release 1.1's are those of ``make views-compare`` on its layouts (commit fe5cd76), from the comparison's worst margin of each class.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - late, release 1.0 / 1.1
     - early
     - setup
     - hold
   * - ``vrf_slice`` func SS
     - -42.47 / 0.07
     - -38.03 / 0.22
     - -25.04 / 0.05
     - -8.01 / 0.05
   * - ``vrf_slice`` func TT
     - -27.88 / 0.06
     - -25.65 / 0.17
     - -25.04 / 0.05
     - -8.01 / 0.06
   * - ``vrf_slice`` func FF
     - -19.69 / 0.05
     - -18.39 / 0.15
     - -25.05 / 0.05
     - -8.01 / 0.05
   * - ``vrf_top`` func SS
     - -62.57 / 0.08
     - -59.99 / 0.05
     - -517.26 / 0.00
     - -8.01 / 0.06
   * - ``vrf_top`` func TT
     - -42.77 / 0.05
     - -41.91 / 0.05
     - -369.86 / 0.00
     - -8.02 / 0.05
   * - ``vrf_top`` func FF
     - -31.99 / 0.06
     - -31.32 / 0.07
     - -280.50 / 0.00
     - -8.01 / 0.05
   * - ``vrf_slice`` shift SS, FF (new in release 1.1)
     - 0.07, 0.05
     - 0.22, 0.15
     - 0.04, 0.05
     - 0.05, 0.05
   * - ``vrf_top`` shift SS, FF (new in release 1.1)
     - 0.08, 0.06
     - 0.05, 0.07
     - 0.05, 0.05
     - 0.06, 0.05

The release 1.0 setup figures of ``vrf_top`` are those of ``rst_reg_n``, whose written check subtracted the clock latency.
The top's setup margin of 0.00 ps is that of the reset pins, whose checks are the block's own bound.
Every arc of release 1.1's models bounds flat timing at every point, and ``make views-compare`` passes on all four level and mode pairs.
Release 1.2's models are written from the constraints of grade 1300, and every arc bounds flat timing at every point under the constraints of both grades (``make views-compare`` and ``make views-compare-1200`` on the layouts built at commit 976f0bc): every class but the top's reset bounds keeps at least 0.04 ps, and the reset bounds, which are the block's own bound, stay at 0.00 ps.

Clocks and resets
-----------------

``clk`` enters on the west edge at the spine and is driven from one point.
The block carries it to the centre of its spine and balances its own tree, so the core sees a single clock pin with the insertion delay below.
``clk_reg`` enters on the south edge and is asynchronous to ``clk`` in functional operation.
In scan shift the tester drives both clocks in phase at 100 MHz.

The latencies are the rising clock arrivals at the register clock pins in flat timing, from an ideal edge at the clock port and without derates (make views-compare on the layouts of release 1.2, built at commit 976f0bc; the latencies do not depend on the grade).
Each entry gives the mean and, in parentheses, the range of the late arrival (ps).

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS
     - TT
     - FF
   * - ``clk``
     - the top's own, 1,909
     - 480.2 (461.4 to 493.8)
     - 343.7 (327.4 to 351.8)
     - 266.2 (252.0 to 275.2)
   * - ``clk``
     - the slices', 29,184
     - 470.4 (459.7 to 486.4)
     - 339.4 (330.5 to 350.4)
     - 265.4 (257.3 to 273.9)
   * - ``clk_reg``
     - the register port's, 57
     - 458.8 (456.9 to 460.7)
     - 315.1 (312.6 to 317.0)
     - 232.8 (229.3 to 234.9)

The early arrivals are 8 to 25 ps below the late ones on average at every corner.
No slice register is clocked by ``clk_reg``.
The port budgets that the block's constraints assume are tabled in the design plan, sections Ports (grade 1200) and Speed grade 1300, with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.
The scan pins are timed in functional operation at 100 ps outside, and they carry no data there.

``rst_n`` and ``rst_reg_n`` are active low, may be asserted asynchronously and are synchronized inside the block.
Each may be asserted alone.
At power-up ``rst_n`` must be asserted together with ``rst_reg_n``.
``clk`` must run while ``rst_n`` or ``rst_reg_n`` is low, and ``clk_reg`` while ``rst_reg_n`` is low, at power-up too; where the register port is unused (section Register port), ``rst_reg_n`` stays low and neither clock need run for it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first accepting edge after release
   * - ``rst_n``
     - two ``clk`` periods (1,666 ps at grade 1200, 1,538 ps at grade 1300)
     - the fifth rising ``clk`` edge after ``rst_n`` rises
   * - ``rst_reg_n``
     - two ``clk_reg`` periods (20 ns at 100 MHz)
     - the third rising ``clk_reg`` edge after ``rst_reg_n`` rises samples ``reg_req``

The master must lower ``reg_req`` no later than ``rst_reg_n`` falls and hold it low while ``rst_reg_n`` is low.
The edges at which each reset acts are given in the interface specification, section Resets.

Scan
----

The scan pins (``scan_en``, ``scan_mode``, ``scan_in[17:0]`` and ``scan_out[17:0]``) are on the south edge.
The 18 chains shift together.
Chains 2k and 2k+1 pass through slice k, and chains 16 and 17 through the top, which has a lockup latch where its chain moves from ``clk_reg`` flops to ``clk`` flops.
Chains 0 to 15 hold 1,824 scan flops each and chains 16 and 17 hold 978 each, and every chain passes its data true, with no net inversion (run record Scan shift and reset simulation).
A full load therefore takes 1,824 shift cycles.
``scan_mode`` must be 1 for test and 0 in functional operation, and with it set the reset pins act directly on the logic.
Synchronizer flops are in no chain.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.
The master presents ``reg_we``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` rises, and ``reg_rdata`` is valid while ``reg_ack`` is high.
The master then lowers ``reg_req``, the block lowers ``reg_ack``, and a new transfer may start.
A system that does not use the register port holds ``rst_reg_n`` and ``reg_req`` low, and ``clk_reg`` may then stay still.
The acknowledge timing, the behaviour under either reset and the register map are given in the interface specification, sections Register port and Register map.

Keep-out and power
------------------

A 20 um square in the spine, one bump pitch east of the die's centre line, is kept out for the core's process and thermal monitor.
It spans 216.715 um to 236.715 um in x and 104.750 um to 124.750 um in y from the block's lower left corner.
It contains no core cells, no core straps below M8 and no core routing on M1 to M7, and the LEF leaves those layers open there for the monitor.
The bump above the keep-out, at (226.715 um, 114.750 um), belongs to the monitor and its own quiet supply, and must not be tied to the core supply.
Every other bump over the block is a core supply bump on a 50 um VDD and VSS checkerboard that lands on M9, as the bump assignment lists.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bump sites over the block
     - 35, in columns at x = 26.715 um plus multiples of 50 um and rows at y = 14.750 um plus multiples of 50 um
   * - core bumps
     - 17 VDD and 17 VSS, VSS at the site in the south-west corner and the checkerboard from there
   * - monitor bump
     - 1, at (226.715 um, 114.750 um)
   * - landing under each core bump
     - 1.6 um by 30 um on M9, cut back to 1 um inside the die edge where needed

The bump assignment table lists the monitor's site as net ``monitor`` and use ``monitor``, and every other site as a core site with its net.
The chip's bump map must give that site to the monitor's quiet supply.
The block's power at the workload and the static drop of both levels, against the shares of the 3% limit, are given in the static IR drop report, sections Corner and activity and Results.

Issue rules
-----------

The block has no stall, interlock or bypass.
Issue logic must space dependent operations by the fixed latencies that the interface specification gives in section Timing.
When both retry channels request in one cycle, the recovery unit must take the execute retry first, as that specification's section Checks states.
A load to the destination of a pending execute must be accepted at least four cycles after that execute, or the execute's result replaces it (interface specification, section Timing).
Issue and the load unit must present ``ld_op`` and ``ld_valid`` at the same edge: either valid alone writes nothing and is not reported.
At power-up ``rst_n`` and ``rst_reg_n`` must be asserted together (see Clocks and resets).
A retry covers every operation accepted after the retried one, which may have read its result without failing a check.
The recovery unit must discard those too, and store data must not be used before the cycle of its store retry has passed.

The slice in a parent
---------------------

The slice's constraints give minimum input delays above 0 ps on the inputs that the top drives from its own registers, counted from the early clock arrival at the slice's reference register, and its hold padding behind those inputs was removed on that basis.
Its Liberty views therefore carry hold arcs on these inputs that a parent of ``vrf_slice``, the block's own top or any other, must meet at FF in both modes.
An input that arrives at least the minimum below after the mean early clock arrival at that slice's registers meets them.
On release 1.3's layout the top's earliest arrivals lie from 7.0 ps below that rule (``inj_*``) to 18.0 ps above it (``rst``), and its sign-off through the slice's views and flat timing across both levels still meet every arc: the worst path from the top's registers into a slice is +21.5 ps in flat timing (design plan, section Hold cells; run record Release 1.3, section Slice minimum budgets).

.. list-table::
   :header-rows: 1

   * - slice inputs
     - minimum input delay, ``func`` and ``shift``
   * - ``rd?_en``
     - 40 ps
   * - ``rd?_addr*``
     - 35 ps
   * - ``ex_*``
     - 37 ps
   * - ``inj_*``
     - 65 ps
   * - ``ld_*``
     - 32 ps
   * - ``rst``
     - 42 ps
   * - ``xbar_data*``
     - 29 ps
   * - ``scan_in*``, ``scan_en``, ``scan_mode``
     - 0 ps
   * - every output
     - 0 ps

A parent that drives an input earlier, from a pin or a register placed right beside the slice, must pad it itself, and the slice's Liberty hold arcs tell by how much.
The rule is a bound, not the arcs themselves: the registers behind an input differ in clock arrival and data delay, so the arcs are the figures to time against.

Known limits
------------

* The models were compared with flat timing at nine points of each table, not between them, and the ``shift`` models at SS and FF only.
  Four of the nine points of each arc are anchor points of the bounding, so there the comparison sets the writing session's figures against flat timing, which reads its own extraction of the same layout; only the five points on the middle slew or load test the tables between anchors.
* The ``shift`` models were checked for their ports and against flat timing only, and were not read into a chip-level timing run.
* The top's model is written from the slices' own netlists and parasitics, so it must be written again whenever the slice's layout changes.
* The latencies are for an ideal edge at the clock ports, so the delay of the core's own clock driver comes on top.
* The flat run reads the slice's SPEF with some nets listed more than once, and the timer sums them, as ``make flat-top`` does.
* The LEF was read back by a router with its signal pins only: routes over the blocks, supply pins and pin access among neighbouring cells were not tried.
* The netlist and SPEF were checked only through their ports.
