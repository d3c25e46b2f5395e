Nooksack-VRF design plan
========================

Nooksack-VRF is the vector register file and byte permute of a 256-bit vector unit, built in ASAP7 for a core clock of 1.2 GHz (833 ps).
Every core of the processor carries one copy, placed at the core's hottest spot.
The block holds ``ENTRIES`` vector registers of 32 bytes, and every byte is stored with its 2-bit mod-3 residue.
In each cycle it accepts one execute operation (a byte permute, or a shift or rotate of each 32-bit element), one load write and one store read.
Every result is checked against its residues as it is written, and a failed check asks the core's recovery unit for a retry while the block keeps running.
The ports, the operation bus, the register map and the visible timing are given in the interface specification, and this plan describes how the block is built to meet it.

Levels and units
----------------

The design has two levels.
``vrf_slice`` is hardened once and placed eight times in ``vrf_top`` as ``u_slice_0`` to ``u_slice_7``.
Slice k holds element k (bytes 4k to 4k+3) of every vector register.
The top holds the byte crossbar, the error collector, the register port, the reset synchronizers and the port and pipeline registers, and places the eight slices as hard blocks.
The top instantiates the slice with no parameter override, and the number of entries is set by ``ENTRIES`` in the package ``vrf_pkg``.
Clock gates and synchronizers are instantiated through wrapper modules.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - register file
     - slice
     - ``ENTRIES`` entries of 32 data and 8 residue bits in flops, read ports R0 (vs1), R1 (vs2) and R2 (store), write ports W0 (load) and W1 (execute result), one clock gate on each entry
   * - load residue generator
     - slice
     - residue of each load byte, written beside the data on W0
   * - shift and rotate unit
     - slice
     - SLL, SRL, SRA, ROL and ROR of the element by the immediate or by bits 4:0 of the R1 element, with the four output residues predicted from the input residues and the bits that cross byte boundaries
   * - writeback checker
     - slice
     - residue of every byte written on W1 recomputed and compared with the forwarded (permute) or predicted (shift) residue
   * - shift amount checker
     - slice
     - residue of R1 byte 0 recomputed and compared for shifts with a register amount, reported with the writeback check
   * - store checker
     - slice
     - residues of the R2 data recomputed and compared with the stored ones
   * - operation decode and distribution
     - top
     - ``op_bus`` sampled and split into its execute, load and store fields, with addresses and control sent to the slices
   * - permute crossbar
     - top
     - each result byte selected with its residue from vs1 under the matching index byte of vs2, and the residue of every index byte checked
   * - error collector
     - top
     - check results gathered per operation, the execute and store retry channels driven, and the first-error record and counters kept
   * - register port
     - top
     - four-phase handshake on ``clk_reg``, synchronized into ``clk``, for the injection, record and counter registers
   * - reset synchronizers and distribution
     - top
     - two-flop synchronizers for ``rst_n`` and ``rst_reg_n``, and the registered distribution of the core reset

Pipeline
--------

Edge 0 is the rising edge of ``clk`` at which ``op_bus`` is sampled and the operation is accepted.
Every stage is a full register stage with its own clock gate, enabled by the stage's valid bit.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
     - work
   * - 0
     - A
     - top, west end
     - ``op_bus``, ``ld_valid`` and ``ld_data`` captured in the west input registers
   * - 1
     - D
     - slice input registers
     - read addresses and execute control at the spine edge of each slice, load address and data at its outer edge
   * - 2
     - R
     - slice
     - R0, R1 and R2 read into the slice output registers, load residues generated and W0 written
   * - 3
     - X1
     - top spine
     - R0 and R1 elements (80 bits with residues) captured in the spine beside their slice, R2 data captured in the east store registers and driven on ``st_data``
   * - 4
     - X2
     - top spine
     - R0 bytes broadcast along the spine, 32:1 byte select for each result byte, index residue check
   * - 5
     - T
     - slice input registers
     - crossbar result (40 bits) at the slice spine edge, shift result at the same point through the slice's own delay stages
   * - 6
     - W
     - slice
     - residues recomputed and compared, W1 written, check results registered
   * - 7
     - C
     - top spine
     - check results of the eight slices and the index check gathered in the error collector
   * - 8
     - Y
     - top, east end
     - ``retry_req`` and ``retry_tag`` registered at the east edge

The store check is evaluated in the cycle after R and registered in the slice at edge 3.
It reaches the collector at edge 4, and ``retry_st_req`` is driven at edge 5.
The index check result of X2 is held in the spine until it joins the slice results at C.
Shifts take the same latency as permutes, which keeps W1 to one result at each edge.
There is no stall and no bypass, and the issue logic spaces dependent operations by the fixed latencies that the interface specification gives in section Timing.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - design
     - requirement
     - measured by
   * - permute latency, acceptance to W1 write
     - 6 cycles
     - at most 8
     - ``FIGURE permute_latency`` of the bench
   * - retry latency, failing writeback to ``retry_req``
     - 2 cycles
     - at most 3
     - ``FIGURE retry_latency`` of the bench
   * - throughput
     - one execute, one load write and one store read per cycle
     - 3.0 sub-operations per cycle
     - ``FIGURE ops_per_cycle`` of the workload run

The two spare cycles of the permute and the one of the retry are held back for a wire stage.
They are spent only when a placed run shows a stage that cannot close, and that run's record gives the failing paths.
Spending one changes the latencies in the interface specification and the spacing that the issue logic applies.

Clocks
------

The core clock is a quarter of the 4,800 MT/s memory transfer rate, and load data needs no rate matcher.
Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates on cells and nets, in both modes.
Clock uncertainty is 25 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - relation
   * - ``clk``
     - ``func``
     - 833 ps (1.2 GHz)
     - core clock
   * - ``clk_reg``
     - ``func``
     - 10 ns (100 MHz)
     - asynchronous to ``clk``
   * - ``clk`` and ``clk_reg``
     - ``shift``
     - 10 ns (100 MHz)
     - driven in phase by the tester and timed as one clock

In ``shift`` the constraints set ``scan_mode`` to 1 and leave ``scan_en`` free, which times shift and capture alike at 100 MHz.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge at the spine and is carried without loads to the centre of the spine.
From there a balanced tree with matched column taps feeds the eight slice clock pins and the top's registers.
The slice's internal insertion delay is budgeted at 150 ps at SS (estimate, to be replaced by the slice's routed insertion delay from its first routed run).
The top's own registers, port registers included, are balanced to one latency that is later than the slice clock pins by the same 150 ps, to keep the skew small on paths between the spine and the slices.
A trunk fed from the west end would spread the column taps by about 145 ps and put the east port registers up to 195 ps after the west ones at SS (review finding R8).
The sign-off clocks check holds registers on port paths near their mean arrival (for ASAP7, 5% of the period or 30 ps), and the tree is built to keep them within 30 ps.

Neither level's own timing shows the skew between slice registers and top registers, because the top is timed against the slice's Liberty model.
Flat timing across both levels measures it and is run on every routed top.
If the slice's routed insertion delay moves from 150 ps, the top's tree target moves with it.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in the top.
Every other flop that takes a reset, in either level, takes it synchronously, because the ASAP7 scan flop has no asynchronous reset.
The core reset leaves its synchronizer through a register for each slice column and a second register at the slice pin inside the slice.
The top's own core flops take the reset through two registers of their own, so every core flop of both levels enters and leaves reset at the same edge (review finding R1).
Register file data is not reset.

The ``clk`` side of the register port handshake (request synchronizer, acknowledge and read data hold) is reset by ``rst_reg_n`` through its own synchronizer into ``clk``, and not by ``rst_n``.
The core reset only holds back new acknowledgements, so an acknowledged access always completes, and an access that meets a core reset before its acknowledgement is performed once the core leaves reset (review finding R4).
A reset of one domain leaves the other running, and no port accepts a transfer while the logic behind it is in reset.
The edges at which each reset acts, the first accepting edge and the minimum lengths are given in the interface specification, section Resets.

Scan
----

The block has 18 scan chains that shift together.
Chains 2k and 2k+1 run through slice k, and chains 16 and 17 through the top.
Chains are balanced within 10% at each level.
Scan flops are swapped in after the floorplan, and the chains are stitched in placement order after the first global placement.
With ``scan_mode`` at 1 the reset pins replace the outputs of the reset synchronizers, and ``scan_en`` drives the test enable of every clock gate.
The top chain that passes from ``clk_reg`` flops to ``clk`` flops has a lockup latch at that point.

Synchronizer flops (reset, request and acknowledge) are never stitched.
Placement-order stitching could otherwise put a synchronizer's first stage behind another scan flop or the lockup latch, and the sign-off crossings check would then fail on the routed top (review finding R5).
From the flop estimates under Budgets, a slice chain holds about 1,600 flops and a top chain about 1,000 (estimate, to be set from the first stitched run).

Floorplan
---------

The die holds two rows of four slices, with a horizontal spine between the rows and a strip outside each row.
Slices 0 to 3 form the south row from west to east with orientation R0, and slices 4 to 7 the north row with orientation MX, and every slice's spine edge faces the spine.
The slice is near-square, about 80 um on a side at 52% utilization (estimate, to be set from the first synthesis).
At that size a slice holds about 3,330 um² of cells, an average of 0.128 um² for each of its 26,000 instances, and the first synthesis's cell area confirms or moves it.
The channels between slices in a row are 8 um wide, where the limit is 12 um.

.. list-table::
   :header-rows: 1

   * - region
     - planned size
     - contents
   * - slice
     - about 80 um square, eight of them
     - ``vrf_slice``, routed on M1 to M6
   * - spine
     - full width, about 50 um high
     - operation decode and distribution at the west end, capture registers and crossbar select beside each slice (north half for the north slice, south half for the south slice), error collector and register port east of the centre, retry registers at the east end
   * - north and south strips
     - full width, about 14 um high
     - load lanes from the west input registers and store lanes to the east output registers, for the row beside them
   * - channels
     - 8 um
     - clock and reset distribution, repeaters and power straps
   * - end columns
     - about 13 um at the west and east ends
     - input and output registers beside their pins
   * - keep-out
     - 20 um square
     - centred in the spine height under a bump site one bump pitch (50 um) east of the die's centre line

The planned die is about 370 um by 240 um (estimate, following the slice size).
Its width is four slices and three channels (344 um) plus the two end columns, and its height is two slices, the spine and the two strips (238 um).
The spine height is set by the 320-bit source broadcast, the operation distribution and the detour around the keep-out.
Beside the keep-out 15 um of spine remains above and below it, which gives about 1,090 horizontal tracks on M4 (48 nm pitch) and M6 (64 nm pitch) together before power straps.
The load and store lanes run in the outer strips because they would otherwise double the horizontal traffic in the spine.
The crossbar wiring is the main risk of the layout. The 640 operand bits that the slices send into the spine and the 320 that return meet beside the keep-out, on the M4 to M7 tracks that the grid's via stacks also take.

The keep-out belongs to the core's process and thermal monitor, which has its own quiet supply.
It carries a placement blockage, a routing blockage on M1 to M7 and no core straps below M8, and the M9 landing under its bump belongs to the monitor.
The top's LEF leaves the keep-out open on M1 to M7 for the monitor.
The top routes signals on M2 to M7 and crosses the slices on M7 only, and the slices route signals on M2 to M6.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, at the spine
     - ``clk``, ``rst_n``
     - 2
   * - west
     - ``op_bus[63:0]``, ``ld_valid``, ``ld_data[255:0]``
     - 321
   * - east
     - ``st_valid``, ``st_data[255:0]``, ``retry_req``, ``retry_tag[7:0]``, ``retry_st_req``, ``retry_st_tag[7:0]``
     - 275
   * - south
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 78
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 38

On a 240 um edge the west side has about 0.74 um per pin and the east side about 0.87 um.
The slice has 173 pins on its spine edge and 78 on its outer edge, placed as the interface specification lists them in section Slice ports.

Power grid
----------

The slice has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, and its supply pins are the M6 straps.
The top has the same lower grid in its own regions, vertical M7 straps over the whole die that connect to the slices' M6 pins, a horizontal M8 mesh, and M9 landing segments under each bump of its net.
Power enters only from the bump array over the block, a VDD and VSS checkerboard on a 50 um pitch that lands on M9.
The array is aligned so that one bump row runs along the spine's centre line.
The monitor's bump is not a core source.
Strap widths and pitches are set from the first IR run of each level against the budget below.

IR-drop budget
~~~~~~~~~~~~~~

The requirement allows 3% static drop per rail at 1.25 times the power of the peak workload.
That workload is back-to-back full permutes on random data, with W0, W1 and R2 busy in every cycle and every clock gate open.
The bench's workload run can open every stage gate, but only two entries of each slice are clocked in a cycle, because an entry's gate is also its write enable.
With all 2,560 register file flops of a slice clocked, the power is estimated at up to 1.6 times the workload's (about 2.9 mW of extra clock power per slice at TT).
Static drop is linear in the load current, so the drop at the workload's own power must stay below 3% / (1.25 x 1.6) = 1.5%.
The 1.5% is shared between the levels because their drops add (review finding R6).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
   * - requirement
     - 3% per rail
     - at 1.25 times the peak workload's power
   * - peak over workload
     - up to 1.6
     - estimate, replaced by the measured ratio of each level
   * - drop at the workload's power
     - 1.5%
     - 3% / (1.25 x 1.6)
   * - top share
     - 1.1%
     - bumps to the slices' M6 pins
   * - slice share
     - 0.4%
     - slice M6 pins to its cells

The sign-off IR check takes one source point at each core bump and the workload's power.
A project script measures each level's power with every gate open (the activity of every gated clock net set to that of ``clk``) and reports the drop scaled to 1.25 times that power, which is the figure held to 3%.

Budgets
-------

Timing
~~~~~~

After 25 ps of setup uncertainty, 808 ps of the 833 ps period remain for derated logic and wire at SS, which is about 770 ps before the 5% derate.
The two long paths of the top are estimated below with a repeated wire on M4 and M6 of about 0.6 ps/um at SS and a register clock to output of 97 ps.

.. list-table::
   :header-rows: 1

   * - path
     - estimate at SS, derated
     - derivation
   * - cycle
     - 808 ps available
     - 833 ps less 25 ps, about 770 ps before derate
   * - X2, X1 capture register to X2 register
     - about 560 ps (estimate)
     - 97 ps + 380 um of broadcast with the spine crossing and the keep-out detour (228 ps) + 32:1 select of 10 bits and setup (about 210 ps) = 535 ps, times 1.05
   * - D, west input register to slice input register
     - about 460 ps (estimate)
     - 97 ps + 380 um to the farthest slice spine edge (228 ps) + decode and setup (about 110 ps) = 435 ps, times 1.05

The X2 budget holds only with the balanced column taps, because skew between the capture and select registers comes straight out of it (review finding R9).
Both estimates are replaced by the placed timing of the first trial run at SS.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, and every data port is registered next to its pins.
The time left inside is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - outside delay
     - left inside
   * - ``op_bus``
     - ``func``
     - input 333 ps
     - 475 ps to the input register
   * - ``ld_valid``, ``ld_data``
     - ``func``
     - input 417 ps
     - 391 ps to the input register
   * - ``st_valid``, ``st_data``
     - ``func``
     - output 375 ps
     - 433 ps from the output register
   * - ``retry_req``, ``retry_tag``, ``retry_st_req``, ``retry_st_tag``
     - ``func``
     - output 458 ps
     - 350 ps from the output register
   * - register port
     - ``func``
     - 4.0 ns in and out, on ``clk_reg``
     - 5.975 ns
   * - every port
     - ``shift``
     - 4.0 ns in and out
     - 5.975 ns

Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
The slice's own port budgets follow from the top's placement and are kept in the slice's sign-off configuration.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - status
   * - placed instances
     - 26,000
     - 16,000, slices excluded
     - requirement estimate, 224,000 for the block
   * - flops
     - about 3,200, of which 2,560 in the register file at 64 entries
     - about 2,000
     - estimate, to be set from the first synthesis
   * - sign-off cell ceiling
     - 52,000
     - 32,000
     - twice the estimate (review finding R7)
   * - ``ENTRIES``
     - 64 planned, 48 to 80 allowed
     -
     - estimate, to be set from the first synthesis

The design is synthesized at full size from the first run.
``ENTRIES`` is then set to the value in the allowed range that brings the slice's placed count nearest 26,000, and the README reports the placed instances of the block against 224,000.
The ceilings stay at twice the estimates because synthesis settings alone can move a level's count by half.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells of the SLVT flavour are at most 35% of the cells of each level.
Timing repair may use the lower-threshold flavours on the X2 and D paths, and the share is counted on each level's final netlist.

Verification
------------

A reference model in SystemVerilog (``model/``) implements the interface specification at the operation level: register contents, residues, permute, shifts, checks, retries and the register port.
It is written before the RTL.

One self-checking top-level testbench is the only bench.
It must be written from the interface specification by an engineer other than the RTL's author, and it compares every output with the reference model in every cycle.
It tests all eight slice copies in place, and the slice level takes its power from one named slice instance in the top's workload run.
The bench has a watchdog, at most twelve runs, and less than 40 seconds of simulation over all runs.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - directed
     - every execute kind, shift amounts 0 to 31 from both sources, index bit 7, addresses at and above ``ENTRIES``, and each collision that the interface specification lists
   * - workload
     - sustained random traffic on all three sub-operations, printing ``FIGURE ops_per_cycle`` and ``FIGURE permute_latency`` and giving the activity for power
   * - injection
     - every injection register in every slice and byte, both retry channels failing in every cycle of a burst, and ``INJ_SA`` on register-amount and immediate shifts, printing ``FIGURE retry_latency``
   * - regport
     - register port traffic with ``clk_reg`` at random periods and phases, every register, and clears that meet new events
   * - reset
     - each reset alone, in mid-traffic and together, at its minimum length, from a random start, in each cycle of a transfer between the clocks, and an access in the first cycle after each reset ends

Sign-off is the ``signoff`` command, configured in ``signoff/`` for each level.
It checks the bench on the RTL and the netlists, coverage and mutants, equivalence, crossings, timing in both modes at both corners, the layout, the power grid and IR drop, DRC and LVS.
The project's own scripts cover the rest: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across both levels, the floorplan and scan check (utilization, keep-out, pin sides, slice orientation, chains and synchronizer exclusion, routing layers), the IR-drop scaling script, and the SLVT count.

CI runs the sign-off command on the lock, design and bench groups, adds mutants from the first landing whose bench passes and coverage from RTL freeze, runs the early check on every level, runs the flow through global placement with the floorplan and scan check, and proves that placed netlist equal to the RTL.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the command and the scripts.
The design is signed off when one such run gives SIGNOFF PASS at both levels and every script passes.
Until then every miss stands in ``signoff/pending`` with its figure.
