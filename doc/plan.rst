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

Each register file entry is clocked only when it is written, through its own clock gate, whose enable is the OR of its W0 and W1 hits.
The entry's D input is formed from its own hits: W0 data on a W0 hit, W1 data when only W1 hits, and 0 otherwise, so W0 wins when both ports write one entry and the D pins of an entry that is not written stay still.
In release 1.0 every entry selected W0 data on its W0 hit and W1 data otherwise, so the W1 bus's new data reached the D pins of 78 idle entries in every cycle, which cost 0.549 mW in the selects and 0.453 mW on the flops' data pins of each slice (run record Power at the workload).
The change is proved equal to release 1.0's register file at the slice's ports with the clock gates kept (``make equiv-regfile``, which fails on a select that lets W1 data into an entry that both ports write).
The W1 hit now drives its entry's 40 selects as well as the gate enable, and the write path keeps +91.6 ps at SS to the D pins and +89.7 ps to the gate enables in release 1.1's sign-off, against +95.8 ps and +104.1 ps in release 1.0's.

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
     - measured
   * - permute latency, acceptance to W1 write
     - 6 cycles
     - at most 8
     - ``FIGURE permute_latency`` of the bench
     - 6 cycles
   * - retry latency, failing writeback to ``retry_req``
     - 2 cycles
     - at most 3
     - ``FIGURE retry_latency`` of the bench
     - 2 cycles
   * - throughput
     - one execute, one load write and one store read per cycle
     - 3.0 sub-operations per cycle
     - ``FIGURE ops_per_cycle`` of the workload run
     - 3.000

The measured figures are from the bench on the RTL (run record Bench, coverage and mutants at the top), and the whole sign-off runs of both levels read the same values.

The two spare cycles of the permute and the one of the retry are held back for a wire stage.
They are spent only when a placed run shows a stage that cannot close, and that run's record gives the failing paths.
Spending one changes the latencies in the interface specification and the spacing that the issue logic applies.
No placed or routed run has needed one, so none is spent (see Budgets).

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

``clk`` enters on the west edge at the spine and is carried without loads to the centre of the spine, through four ``BUFx12f`` trunk buffers 43 um apart.
From there an H of matched arms feeds one tap in the middle of each column of slices, and the tree below each tap feeds the slice clock pins and the top's registers.
The bar of the H runs 4 um below the keep-out, so no arm passes round it (run record Top clock tree and repair).

The slice's internal insertion delay was budgeted at 150 ps at SS.
The routed slice of release 1.0 measured 186 ps at SS by sign-off's extraction, and this replaced the budget (run record Slice back end to GDS).

In release 1.0 the placer spread each register file entry's 40 flops over about 54 um by 16 um, and the tree builder split each gated net into three to six leaves in a fine or a coarse mode that the core size tipped (274, 311 and 438 buffers on three cores within 2%, run record Slice clock tree size).
Since release 1.1 the place stage puts the register file down first (``flow/slice/regfile_place.tcl``), one entry to a flop row with its bits in the order of the read data pins, so that each bit's 80 flops form a column under its pins and beside its write data wire.
Each entry's gate (an LVT ``ICGx3``) stands at its row's centre and drives one LVT ``BUFx12f`` for each half, and a fixed spine of eight buffers feeds ten gates each.
Gates, half buffers, spine and their nets are kept, so the builder balances only the nets above the gates, and its leaf clusters hold at most 10 sinks within 60 um, so the leaves below the other 16 gates follow their flop counts.
The tree has 249 buffers on the frozen core, 168 of them at and below the entry gates, and 240 and 247 on cores 0.54 um smaller and larger a side, within 3.8% (run record Register file placement and the slice clock tree).
The routed slice of release 1.1 measures 196 ps of insertion at SS in sign-off.

The top's own registers, port registers included, are balanced to one latency that is later than the slice clock pins by the slice's insertion delay, to keep the skew small on paths between the spine and the slices.
The tree reads that delay from the slice's SS Liberty view, as the midpoint of its early and late clock tree paths at the slew seen at the pins (172.2 ps), so the top's target follows the slice whenever the slice's views are written again (run record Top clock tree and repair).
No delay cell was put at the slice pins, because one would overshoot by 39.9 ps.
A trunk fed from the west end would spread the column taps by about 145 ps and put the east port registers up to 195 ps after the west ones at SS (review finding R8).
The sign-off clocks check holds registers on port paths near their mean arrival (for ASAP7, 5% of the period or 30 ps), and the tree is built to keep them within 30 ps.
The decode registers on ``op_bus`` and ``ld_`` hang two buffer levels below their clock gates, so the tree step feeds those gates from one level higher wherever that keeps the west port registers within 30 ps of the mean in its own estimate.
That took about 550 hold cells off the routed top of release 1.0, and the port registers of release 1.1 stand 28.3 ps from the mean at SS in sign-off, against 41.7 ps (run records Cell growth from placement to routing and Release 1.1).
The top's hold cells sit mostly on the west port inputs, where the port budgets and the 5% derates on about 280 ps of unshared clock path set the shortfall, and not a balance that the tree could remove (run record Hold cells of the top).

``clk_reg`` has its own tree of 58 sinks from the south edge.
In ``shift`` both clocks are timed as one, so its root is delayed by 15 ``BUFx2`` cells to bring it within about 50 ps of the core registers.
It is not matched fully, because the delay cells gain faster than the tree at FF (run record Top clock tree and repair). ``scan_in[17]``, whose first flop is on ``clk_reg``, is timed from that clock.

Neither level's own timing shows the skew between slice registers and top registers, because the top is timed against the slice's Liberty model.
Flat timing across both levels measures it and is run on every routed top.

.. list-table::
   :header-rows: 1

   * - figure, at SS
     - measured
     - run record
   * - slice insertion delay, mean at the registers
     - 186.4 ps (sign-off), 187.6 ps (flow)
     - Slice back end to GDS
   * - slice skew between the tree's ends
     - 12.1 ps (sign-off)
     - Slice back end to GDS
   * - top registers' mean after the slice pins plus the slice's insertion delay
     - 5.2 ps (flow, routed)
     - Top routing and layout stream
   * - top registers' mean after the slice registers' mean, flat timing
     - 6.5 ps (0.5 ps at FF)
     - Top routing and layout stream
   * - largest distance of a port register from the mean
     - 9.3 ps (flow, routed)
     - Top routing and layout stream
   * - port register skew, sign-off clocks check
     - 14.7 ps, limit 41.7 ps, on the layout whose port registers were out of their columns
     - the top's first whole sign-off run, in Top routing and layout stream

Resets
------

Each reset pin enters a two-flop synchronizer in the top for each clock that it resets, and both its assertion and its release pass the two flops.
A synchronizer output therefore changes only at a rising edge of its clock, so the four column registers and the top's own registers take the reset at one edge (second review, case S1).
Every flop that takes a reset, in either level, takes it synchronously, because the ASAP7 scan flop has no asynchronous reset, and the synchronizer flops have no reset at all.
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
The stitched chains are balanced exactly at both levels.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - run record
   * - 2k and 2k+1, in slice k
     - 1,824 and 1,824
     - Slice first placement
   * - 16 and 17, in the top
     - 978 and 978
     - Top scan and placement

In the top, 1,956 of the 1,960 plain flops become scan flops of the same drive and threshold.
The other four are the request and acknowledge synchronizer flops, which keep their plain cell, and the six reset synchronizer flops have no scan twin.
Chain 16 takes the western half of the top's ``clk`` flops.
Chain 17 takes the 53 ``clk_reg`` flops of the register port first, then the lockup latch ``scan_lockup_17`` (``DLLx1``), then the eastern half of the ``clk`` flops.
Each top chain runs from the edge inwards, so it ends beside its scan pins (run record Top scan and placement).
The scan shift simulation of the routed levels shifted every chain at these lengths, and every chain passes its data true (run record Scan shift and reset simulation).

Floorplan
---------

The die holds two rows of four slices, with a horizontal spine between the rows and a strip outside each row.
Slices 0 to 3 form the south row from west to east with orientation R0, and slices 4 to 7 the north row with orientation MX, and every slice's spine edge faces the spine.
The slice's core is near-square and sized for 52% utilization of cells and taps, counting the netlist at its scan flop area and growing it by 9% for the repair and clock buffers still to come.
Placement adds 5 to 6% to the synthesized area and routing another 5.5 to 7.3%, mostly in the clock tree, and both stages are held to 52% within 2 points, so the core is sized for about 50.2% at placement.
At 80 entries this gives a core of 73.440 um a side and an outline of 75.600 um a side, with a margin of 1.08 um on each side.
Utilization was 50.2% at placement and 52.6% after routing in release 1.0 (run record Slice core between placement and routing).
Since release 1.1 the flow takes the core as its frozen dimensions, so a changed netlist keeps the outline, and release 1.1's slice fills 50.8% at placement and 51.7% after routing (run record Release 1.1).
The plan had put the slice at about 80 um on a side, the size that 26,000 instances at 0.128 um² each would need at 52%.
The slice is smaller because ``ENTRIES`` cannot bring it to that count (see Cells).

The outline was frozen at RTL freeze, and the specification's limits hold it as a bound on the die area of each level.
The slice's bound of 5,780 um² is its 75.600 um square (5,715.4 um²) with room for less than one row pair of growth on each axis, so a netlist that needs a larger core at 52% breaks the bound instead of moving the top's floorplan.
The top's bound of 82,000 um² follows from the slice outline.
Its width is four slices, three channels and the two end columns, and its height two slices, two strips and the spine, which give 353.430 um by 229.500 um (81,112.2 um²) and leave about 1% for rounding to the site and row grid.
The channels between slices in a row are 8.208 um wide, where the limit is 12 um (floorplan check on the routed top, run record Slice core between placement and routing).

The flow asks for port columns of 13 um, channels of 8 um, strips of 14 um and a spine of 50 um, and rounds each up to the site and row grid.
Each slice column is then moved onto a multiple of 0.432 um, which is a common multiple of the site width and the pitch of the slice's M5 pin tracks, so that every slice pin lies on a track of the top.
Without that step the router found no access point for 2,008 slice pins (run record Top routing and layout stream).

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - slice
     - 75.600 um a side, eight of them
     - ``vrf_slice``, routed on M2 to M6
   * - spine
     - full width, 50.220 um high
     - operation decode and distribution at the west end, capture registers and crossbar select beside each slice (north half for the north slice, south half for the south slice), error collector and register port east of the centre, retry registers at the east end
   * - north and south strips
     - full width, 14.040 um high
     - load lanes from the west input registers and store lanes to the east output registers, for the row beside them
   * - channels
     - 8.208 um
     - clock and reset distribution, repeaters and power straps
   * - end columns
     - 13.392 um at the west end, 13.014 um at the east end
     - input and output registers beside their pins, each in a placement region split by the row of slices that each byte serves
   * - keep-out
     - 20 um square
     - centred in the spine height under a bump site one bump pitch (50 um) east of the die's centre line

The die is 353.430 um by 229.500 um (run record Slice core between placement and routing).
Its width is the west column (13.392 um), four slices (302.400 um), three channels (24.624 um) and the east column (13.014 um).
Its height is two strips (28.080 um), two slices (151.200 um) and the spine (50.220 um).
The first floorplan had both end columns at 13.014 um and channels of 8.046 um, for a die of 348.462 um by 228.420 um (run record Top first placement), and the move of the slice columns onto the pin tracks added the 1.350 um.
The plan's estimate was about 370 um by 240 um, for slices of about 80 um.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left corner (um)
   * - ``u_slice_0``
     - R0
     - 13.392, 14.040
   * - ``u_slice_1``
     - R0
     - 97.200, 14.040
   * - ``u_slice_2``
     - R0
     - 181.008, 14.040
   * - ``u_slice_3``
     - R0
     - 264.816, 14.040
   * - ``u_slice_4``
     - MX
     - 13.392, 139.860
   * - ``u_slice_5``
     - MX
     - 97.200, 139.860
   * - ``u_slice_6``
     - MX
     - 181.008, 139.860
   * - ``u_slice_7``
     - MX
     - 264.816, 139.860

The spine runs from 89.640 um to 139.860 um, with its centre line at 114.750 um.
The keep-out spans 216.715 um to 236.715 um in x and 104.750 um to 124.750 um in y, so its centre (226.715 um, 114.750 um) lies on the spine's centre line, 50 um east of the die's centre line at 176.715 um.
The floorplan check on the top finds the slice rows, orientations and order, the channels and the keep-out's place as planned, with no instance and no supply shape below M8 inside the keep-out (run record Top routing and layout stream).

The spine height is set by the 320-bit source broadcast, the operation distribution and the detour around the keep-out.
Beside the keep-out 15 um of spine remains above and below it, which gives about 1,090 horizontal tracks on M4 (48 nm pitch) and M6 (64 nm pitch) together before power straps.
The load and store lanes run in the outer strips because they would otherwise double the horizontal traffic in the spine.
The crossbar wiring is the main risk of the layout. The 640 operand bits that the slices send into the spine and the 320 that return meet beside the keep-out, on the M4 to M7 tracks that the grid's via stacks also take.
On the routed top, global routing left no overflow, with its tightest gcells at 114% of what detailed routing can fill, and the router left no violation in 318,071 um of wire (run record Top routing and layout stream).

The keep-out belongs to the core's process and thermal monitor, which has its own quiet supply.
It carries a placement blockage, a routing blockage on M1 to M7 and no core straps below M8, and the M9 landing under its bump belongs to the monitor.
The top's LEF leaves the keep-out open on M1 to M7 for the monitor.
The top routes signals on M2 to M7 and crosses the slices on M7 only, and the slices route signals on M2 to M6.
The floorplan check reads the top's signal layers as M2 to M7 (run record Top routing and layout stream), sign-off finds no slice net above M6, and the slice's LEF closes M1 to M6 over its whole outline (run record Slice back end to GDS).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west, at the spine
     - ``clk``, ``rst_n``
     - 2
     - M4
   * - west
     - ``op_bus[63:0]``, ``ld_valid``, ``ld_data[255:0]``
     - 321
     - M4
   * - east
     - ``st_valid``, ``st_data[255:0]``, ``retry_req``, ``retry_tag[7:0]``, ``retry_st_req``, ``retry_st_tag[7:0]``
     - 275
     - M4
   * - south
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 77
     - M3
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 38
     - M3

The floorplan check finds all 713 signal pins on their planned edges and none above M7 (run record Top routing and layout stream).
The south pins are on M3 because the top's own M5 straps run out to the die edge there, and a first pin plan on M5 put ``reg_wdata[29]`` over a VSS strap (run record Top power grid sizing).
On the 229.500 um edges the west side has about 0.71 um per pin and the east side about 0.83 um.
The slice has 173 pins on its spine edge and 78 on its outer edge, placed as the interface specification lists them in section Slice ports, each 24 nm wide on the slice's own M5 tracks (run record Top routing and layout stream).

Power grid
----------

The slice has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, and its supply pins are the M6 straps.
The top has the same lower grid in its own regions, vertical M7 straps over the whole die that connect to the slices' M6 pins, a horizontal M8 mesh, and M9 landing segments under each bump of its net.
Power enters only from the bump array over the block, a VDD and VSS checkerboard on a 50 um pitch that lands on M9.
The array is aligned so that one bump row runs along the spine's centre line.
The monitor's bump is not a core source.

The array has 35 sites, in columns at x = 26.715 um plus multiples of 50 um and rows at y = 14.750 um plus multiples of 50 um.
Seventeen are VDD and seventeen VSS, and the site at (226.715 um, 114.750 um) over the keep-out is the monitor's.
A landing whose bump lies near the die edge is cut back to 1 um inside it, so every site over the die feeds the grid (run record Top power grid sizing).

The top's straps were sized on the flow's own drop estimate of the placed top (run record Top power grid sizing), and the slice's straps stand because its sign-off drop meets its share (run record Slice back end to GDS).

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - direction
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - both
     - horizontal
     - cell rails
     - every row
   * - M5
     - slice
     - vertical
     - 0.120 um
     - 2.7 um
   * - M5
     - the top's own regions
     - vertical
     - 0.120 um
     - 1.8 um
   * - M6
     - slice, and the top's own regions
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - top, over the whole die
     - vertical
     - 0.544 um
     - 2.7 um
   * - M8
     - top
     - horizontal
     - 1.6 um
     - 5.2 um
   * - M9
     - top
     - landing under each core bump
     - 1.6 um by 30 um
     -

The M7 straps stop 0.5 um outside the keep-out, and no via below M8 lies in it (run record Top power grid sizing).
The M7 pitch was halved from 5.4 um to 2.7 um after the second whole sign-off run of the top read 1.274% on VDD, because M7 to M9 carry about 0.4 ohm a square at sign-off and the current into the die's corners crosses the upper mesh for 50 um or more (run record Top sign-off runs). The fourth run then read 1.099% on VDD and 0.831% on VSS. The top's grid study finds most of the remaining drop in the top's own M1 and M2 rails and their stacks to M5, and the top's own M5 straps now stand 1.8 um apart, after a larger die dropped 1.34% in its corners with them at 5.4 um (run record Rebuild after the second plan review). The slice's M5 straps stand 2.7 um apart for the same reason at a clock leaf.

IR-drop budget
~~~~~~~~~~~~~~

The requirement allows 3% static drop per rail at 1.25 times the power of the peak workload.
That workload is back-to-back full permutes on random data, with W0, W1 and R2 busy in every cycle and every clock gate open.
The bench's workload run can open every stage gate, but only two entries of each slice are clocked in a cycle, because an entry's gate is also its write enable.
The sign-off IR check therefore measures the drop at the workload's power, and a project script measures the case with every gate open.

The plan first estimated the all-gates-open power at up to 1.6 times the workload's and shared the resulting 1.5% at the workload's power as 1.1% for the top (bumps to the slices' M6 pins) and 0.4% for the slice (M6 pins to its cells), because the levels' drops add (review finding R6).
Those shares stand as the sign-off limits of each level.
The measured power ratios are higher, 2.5 to 2.9 for a slice and about 2.2 for the block, but the drop does not follow the total power, because the added current lies in the register file's clock leaves and in the slices, not where each level's workload drop is worst (second review, case S3).

The project script (``make power-gates-open``) solves each level's grid with the power of each instance, once at the workload's activity and once with every gated clock net given the activity of ``clk``.
The top charges each slice the slice's own power of the same case, and its sources are the core bumps, as in sign-off.
For each slice copy the top's worst drop at that copy's supply pins is added to the slice's worst drop, the top's own cells are taken alone, and the worst of these, times 1.25, is held to 3% on each rail.
The solver must agree with sign-off's drop at the workload within 10%, and the figure is scaled up by their ratio where the solver reads lower.
Static drop is linear in the load current, so the factor 1.25 applies to the solution directly.

.. list-table::
   :header-rows: 1

   * - level
     - workload power at TT
     - drop at the workload's power (sign-off)
     - limit
     - run record
   * - slice
     - 3.11 mW (release 1.0: 4.38 mW)
     - 0.125% on VDD, 0.151% on VSS (0.166%, 0.195%)
     - 0.4%
     - Release 1.1
   * - top
     - 38.08 mW, of which 24.91 mW are the eight slices (48.38 mW and 35.04 mW)
     - 0.690% on VDD, 0.506% on VSS (0.763%, 0.628%)
     - 1.1%
     - Release 1.1

On the layouts of release 1.1 every gate open raises a slice from 3.11 to 10.80 mW and the top's own cells from 13.18 to 14.16 mW, so the block draws 100.6 mW against 115.3 mW in release 1.0, where a slice rose from 4.38 to 12.62 mW and the top's own cells from 13.35 to 14.38 mW.
The worst point at 1.25 times that power is 1.63% on VDD, the top's drop at the pins of ``u_slice_4`` (1.40%) and the slice's own (0.23%), and 1.59% on VSS at ``u_slice_6`` (1.36% and 0.23%), within the 3% of the requirement (2.02% and 2.04% in release 1.0).
The solver reproduced sign-off's drop at the workload on all four rails.
A slice's pins are one node to the top's solver, as they are to sign-off, so that sum leaves out the spread of the top's drop over a slice's area.
Solved as one grid, with each slice's cells and supply wiring in place of its block, the drop at 1.25 times is 1.42% on VDD and 1.56% on VSS (1.65% and 1.89% in release 1.0), below the sum, and the check holds both (run records Drop of both levels as one grid and Release 1.1).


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

The placed runs time both paths at SS with ideal clocks and the slice's Liberty view.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - placed arrival at SS
     - placement
     - run record
   * - X2, ``x1_source`` to ``result``
     - 560 ps
     - 730.6 ps
     - first placement, no scan chains
     - Top first placement
   * - X2
     - 560 ps
     - 726.8 ps
     - chains stitched, port registers out of their columns
     - Top scan and placement
   * - X2
     - 560 ps
     - 730.1 ps
     - port columns kept (placement report)
     - Top scan and placement
   * - D, ``a_st_go`` to ``u_slice_7/inj_st``
     - 460 ps
     - 669.2 ps
     - first placement, no scan chains
     - Top first placement
   * - D, ``ex_vd`` to ``u_slice_7``
     - 460 ps
     - 613.7 ps
     - chains stitched, port registers out of their columns
     - Top scan and placement
   * - D, ``ex_vd`` to ``u_slice_7``
     - 460 ps
     - 622.1 ps
     - port columns kept (placement report)
     - Top scan and placement
   * - D, load lane to ``u_slice_3/ld_data``
     - 460 ps
     - 749.6 ps
     - port columns kept
     - Top scan and placement

Both paths exceed their budgets, X2 by about 170 ps and D by 150 to 290 ps.
The X2 path crosses eight buffers of the broadcast tree before the and-or select, and the D path to the injection pins has the injection mask gate halfway along the distribution wire (run record Top first placement).
The load lanes run some 330 um from the west column along the south strip, and placement buffers them for slew alone.
Every path still fits the 808 ps available once the clock tree is built and timing is repaired.
After repair the top keeps 47.6 ps of setup slack at SS on the placement estimate, and the routed top 6.7 ps by the flow's extraction and 5.9 ps in flat timing across both levels, where the worst path is the read address distribution from the west column to slice 7 (run record Top routing and layout stream).
The routed arrivals of the X2 and D paths themselves are not in the run records.

.. list-table::
   :header-rows: 1

   * - level and stage
     - setup WNS at SS
     - hold WNS
     - run record
   * - slice, placed, ideal clocks
     - +50.5 ps
     - +5.5 ps
     - Slice first placement
   * - slice, routed and filled (flow)
     - +36.3 ps
     - +12.2 ps
     - Slice back end to GDS
   * - slice, sign-off
     - +44.4 ps
     - +11.4 ps
     - Slice back end to GDS
   * - top, placed with port columns kept, ideal clocks
     - -112.1 ps
     - +6.9 ps
     - Top scan and placement
   * - top, repaired after the tree (flow)
     - +47.6 ps
     - +5.6 ps
     - Top routing and layout stream
   * - top, routed and filled (flow)
     - +6.7 ps
     - +7.8 ps
     - Top routing and layout stream
   * - top, flat timing across both levels
     - +5.9 ps
     - +7.8 ps
     - Top routing and layout stream
   * - top, sign-off
     - open on the final layout
     - open on the final layout
     -

Hold is read with ideal clocks at placement and at FF from the clock tree on.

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
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 100 ps in and out
     - 708 ps
   * - every port
     - ``shift``
     - 4.0 ns in and out
     - 5.975 ns

Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
The scan pins carry no data in ``func`` and are read only in ``shift``.
Their functional budget was cut from 417 ps to 100 ps because the scan outputs of the north row missed 417 ps by up to 42.7 ps at the first placement, with 267 ps from the slice clock to its scan output and about 250 um of wire to the south edge (run record Top first placement).
The slice's own port budgets follow from the top's placement and are kept in the slice's sign-off configuration.

Speed grade 1300
~~~~~~~~~~~~~~~~

Grade 1300 runs ``clk`` at 769.2 ps, a quarter of 5,200 MT/s, on the same layouts, and keeps every other clock, corner, derate and uncertainty.
After the setup uncertainty 744.2 ps remain, 64.1 ps less than at grade 1200.
The port budgets keep their share of the period, so the time inside falls by the rest of the 64.1 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay, grade 1300
     - left inside
     - change from grade 1200
   * - ``op_bus``
     - input 307.7 ps (40%)
     - 436.5 ps
     - -38.8 ps
   * - ``ld_valid``, ``ld_data``
     - input 384.6 ps (50%)
     - 359.6 ps
     - -31.7 ps
   * - ``st_valid``, ``st_data``
     - output 346.2 ps (45%)
     - 398.0 ps
     - -35.3 ps
   * - ``retry_*``
     - output 423.1 ps (55%)
     - 321.1 ps
     - -29.2 ps

The port registers must lie within 5% of the period of their mean, 38.5 ps.
The slice's own budgets stand for the top's wires and stay the same at both grades, which leaves the slice 64.1 ps less for its paths from its own registers.
The reset pins and the register port crossings are bounded by one core period, and the reset pins' bound counts from the pin, since no register launches them.

Release 1.1's layouts timed at 769.2 ps missed by 7.1 ps inside the slice, 6.9 ps on the store read and 0.4 ps on D in flat timing, and met the ``ld_`` inputs by 4.4 ps (run record Release 1.1 at 769.2 ps).
The layouts of release 1.2 are built to the constraints of grade 1300: the slice is repaired to a setup margin of 20 ps, which covers the 8.7 ps that flat timing loses inside it, and the top's routed repair works to 20 ps at 769.2 ps.
The read select of the register file is a tree over groups of four entries, with the decode ahead of the data, which shortened the slice's placed read paths by 79 to 127 ps (run record Read select tree).
The top's clock tree is built with leaf clusters of at most 30 sinks and 80 um, because the builder's own choice swung between 177 and 292 buffers and the larger tree put the top's own cells over their power target (run record Release 1.2).
Flat timing of the rebuilt levels at 769.2 ps then meets every class, with the ``ld_`` inputs at +22.8 ps, D at +25.5 ps, the store read at +28.7 ps and inside the slice +55.8 ps, and hold at FF at +7.1 ps (``make flat-classes``, layouts of commit 976f0bc).

Two further levers were judged in flat timing and not taken.
A west-to-east gradient of the slices' clock pins, one delay cell a column, gave D 18.5 ps but moved the mean arrival that the port budgets count from and cost the ``ld_`` inputs 55.2 ps (run record Column gradient of the top's clock).
Repeaters from the repeater study on the store lanes gave the store read about 200 ps at placement on a copy of release 1.1's top, which the rebuilt top did not need (run record Repeaters for the top's long lanes).
Release 1.2 left the slices' minimum input budgets at 0 ps on the belief that the slice's locked limits held them there in ``shift``; they hold no port entry, and release 1.3 raises them (section Hold cells).

Hold cells
~~~~~~~~~~

Hold is padded with buffers where a path is shorter than its hold check needs at FF.
A trace of release 1.2's layouts gave every hold cell one class and split each class's shortfall into nominal skew, derate, reconvergence credit, uncertainty, library hold time and data delay (``make hold-sources-top``, ``make hold-sources-slice``, run record Hold trace of release 1.2).
Of the slice's 369 cells, 232 stood behind the inputs that the top's registers drive, because their minimum input delay was 0 ps, and 133 on scan hops that the 15 ps margin alone called for.
Of the top's 2,619 cells, 2,099 stood on the west port inputs, whose chains closed 38.9 ps of shortfall and the repair's 20 ps and ended 25.1 ps beyond both, and most of the rest went in on global routes on paths that need no cell once routed.

Slice minimum input budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An input's minimum delay in the slice's constraints is added to its reference register's early clock arrival.
For each group of inputs that the top drives from its own registers, the minimum is the earliest arrival in the top at FF over the eight placements, counted from the mean early clock arrival at that slice's registers, less 15 ps (``make slice-input-arrivals`` on release 1.2's layouts).
The 15 ps covers the derate on the part of the top's clock path that the launching register and the slice do not share, which the slice's own view does not see.
The same figures hold in ``shift``, because the top's registers are clocked alike in both modes.

.. list-table::
   :header-rows: 1

   * - inputs
     - earliest arrival, from the early mean
     - minimum input delay
   * - ``rd?_en``
     - 55.3 ps
     - 40 ps
   * - ``rd?_addr*``
     - 50.7 ps
     - 35 ps
   * - ``ex_*``
     - 52.5 ps
     - 37 ps
   * - ``inj_*``
     - 80.8 ps
     - 65 ps
   * - ``ld_*``
     - 47.1 ps
     - 32 ps
   * - ``rst``
     - 57.2 ps
     - 42 ps
   * - ``xbar_data*``
     - 44.4 ps
     - 29 ps
   * - ``scan_in*``, ``scan_en``, ``scan_mode``
     - from the top's pins
     - 0 ps

The chain pins are wired to the top's own pins, whose minimum the top's limits hold at 0 ps, so they keep 0 ps by a named entry of the slice's configuration.
Output minimums stay at 0 ps: no hold cell stood behind the slice's outputs.
Flat timing at FF in both modes over all eight slices, at both periods, is the check that these budgets are true, and the top's sign-off through the slice's models the check that the cells left rather than moved.
Derived again on the rebuilt top, the earliest arrivals came 7.7 to 22.8 ps earlier for every group but ``rst``, so less 15 ps they fall short of the budgets by up to 22 ps (``inj_*``).
Flat timing still meets every path from the top's registers into a slice by +21.5 ps or more, so the budgets stand; lowering them would put padding back into the slice and move the top's layout again (run record Release 1.3, section Slice minimum budgets).
The integration notes give the budgets as a condition on any parent of the slice.

Margins by class
^^^^^^^^^^^^^^^^

On release 1.2's routed netlist, sign-off read at most 2.6 ps and flat timing at most 1.7 ps less hold slack than the flow's routed figure, and the placement and global-route estimates differed from it by up to 7 ps either way.
A margin adds the 5 ps that sign-off may read on either side of the flow to the largest of these offsets for its class.

.. list-table::
   :header-rows: 1

   * - level and class
     - after the tree and on global routes
     - routed
     - basis
   * - slice, every class
     - 10 ps
     - (no routed repair)
     - 2.6 ps to sign-off, 5 ps, and 2.5 ps by which the global-route estimate reads above the routed figure at the 95th percentile
   * - top, the inputs that the port budgets time
     - 7 ps
     - 7 ps
     - 1.8 ps to sign-off and flat timing, and 5 ps; the routed repair tops up what the estimates miss
   * - top, other classes
     - 5 ps
     - 3 ps
     - 2.6 ps to sign-off

The hold repair aims at the margin and no further, and runs in two passes, the first 20 ps short of it.
In one pass it ended the west port chains 8.9 to 54.9 ps above the margin, because it counts a chain's buffers before they are placed and wired (run record Release 1.3).

Port-column clocking and delay cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The west port registers' clock is not changed for hold.
In the top's own constraints their nominal skew to the budgets' reference is 11.6 ps at FF and 19.5 ps at SS on release 1.2, a swing of 7.9 ps, and a move would trade one for one with D, which ``lane_ld_data`` launches.
The tree step that moves a west port gate one level up where its registers stay within 30 ps of the mean is kept as it is; it moved all three gates in release 1.3, and left the ``ld_valid`` enable of the load lanes' gate at +32.6 ps at sign-off of grade 1300.
The kit's hold buffers stay barred: allowed for hold repair on copies, they routed clean, but the repair resized ordinary buffers into them and missed its margin in the port columns (run record Hold buffers of the kit).

.. list-table:: hold cells, release 1.2 and 1.3 (grade-1300 layouts)
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
     - target
   * - slice, behind the inputs that the top's registers drive
     - 232
     - 0
     - at most 40
   * - slice, all
     - 369
     - 67
     - at most 180
   * - top, west port inputs
     - 2,099
     - 962
     - at most 1,200
   * - top, all
     - 2,619
     - 1,148
     - at most 1,800

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top, slices excluded
     - basis
   * - placed instances, estimate
     - 26,000
     - 16,000
     - requirement estimate, 224,000 for the block
   * - ``ENTRIES``
     - 80, in the allowed 48 to 80
     -
     - run record Slice first synthesis
   * - synthesized cells
     - 13,236
     - 11,042
     - size check of the sign-off runs, run record Release 1.0
   * - flops
     - 3,648, of which 3,200 in the register file
     - 1,966, of which 6 in the reset synchronizers, and one lockup latch
     - run records Slice first synthesis, Top first synthesis and Top scan and placement
   * - clock gates
     - 96
     - 53
     - run records Slice first synthesis and Top first synthesis
   * - placed instances after placement
     - 15,704, of which 812 taps
     - 26,758, of which 8,358 taps
     - placement reports of the release run's layouts (run record Cell growth from placement to routing)
   * - placed instances after routing
     - 16,277 (15,465 cells and 812 taps)
     - 30,094 (21,736 cells and 8,358 taps)
     - run record Release 1.0
   * - sign-off cell ceiling
     - 52,000, with 13,236 counted
     - 32,000, with 11,042 counted
     - twice the estimate (review finding R7), counted by the size check of the sign-off runs in run record Release 1.0

The design is synthesized at full size from the first run.
``ENTRIES`` is 80, set from the first synthesis (run record Slice first synthesis) and changed in the package in commit 9853022.
Each entry costs about 144 synthesized and 164 placed instances, most of them its 40 flops, its 40 write selects and the three read selects of its bits, and the logic outside the register file is about 1,800 cells that do not scale with the entries.
The estimate of 26,000 placed instances would need about 145 entries, which is outside the allowed range, so 80 is the value in the range that comes nearest.
No logic was added to make up the size.
After routing the block holds 160,310 placed instances (eight slices of 16,277 and the top's 30,094), 145,456 of them cells with taps aside, against the estimate of 224,000, and the README reports the placed count (run record Release 1.0).
The ceilings stay at twice the estimates because synthesis settings alone can move a level's count by half.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells of the SLVT flavour are at most 35% of the cells of each level.
Timing repair may use the lower-threshold flavours on the X2 and D paths, and the share is counted on each level's final netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 1.2%
     - 0.7%
   * - placement
     - 3.2%
     - 5.7%, with the port columns kept (placement report)
   * - routed and filled
     - 1.7%
     - 5.5%

The synthesis and placement figures are from run records Slice first synthesis, Slice first placement, Top first synthesis and Top scan and placement, and the routed ones from the project's SLVT count on the final layouts in run record Release 1.0.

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
The project's own scripts cover the rest: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, every testbench run again in four states on the RTL, flat timing across both levels, the floorplan and scan check (utilization, keep-out, pin sides, slice orientation, chains and synchronizer exclusion, routing layers), the IR-drop scaling script, and the SLVT count.
Each of them fails on a figure past its limit, flat timing on any negative setup or hold slack in any grade, mode and corner that it times.
The power targets at the workload stand as goals in each level's sign-off configuration of each grade, and the power breakdown holds the hold buffers' power to release 1.2's figures.

CI runs the sign-off command on the lock, design and bench groups, adds mutants from the first landing whose bench passes and coverage from RTL freeze, runs the early check on every level, runs the flow through global placement with the floorplan and scan check, and proves that placed netlist equal to the RTL.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the command and the scripts.
The design is signed off when one such run gives SIGNOFF PASS at both levels and every script passes.
Every miss would stand in ``signoff/pending`` with its figure, and none is open.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run record
   * - bench, twelve runs on the RTL
     - pass, 16 of 16 items, about 24 s of simulation
     - Release 1.0
   * - coverage at the top
     - 100.0% of lines, 98.9% of branches
     - Release 1.0
   * - mutants at the top
     - 30 of 30 caught, 19 of 20 in control logic, with the survivor explained below
     - Release 1.0
   * - whole sign-off of the slice
     - SIGNOFF PASS in release mode, on the final layout
     - Release 1.0
   * - whole sign-off of the top
     - SIGNOFF PASS in release mode, on the final layout
     - Release 1.0
   * - scan shift simulation
     - pass on every chain of both routed levels
     - Release 1.0
   * - four-state reset simulation
     - pass on the RTL and on the routed top's netlist, with the synchronizer probes bound on both, and fails on a netlist whose core synchronizer asserts asynchronously
     - Reset probes on the netlist and the request synchronizer mutant, and Release 1.0
   * - every testbench run in four states on the top's RTL
     - 12 of 12 pass; a copy whose event counters lost their reset fails
     - Testbench in four states, and Release 1.0
   * - flat timing across both levels
     - +28.2 ps setup at SS and +8.5 ps hold at FF, in both modes, on the final layouts
     - Release 1.0
   * - floorplan and scan check
     - pass at both levels
     - Top scan and placement, and Scan shift and reset simulation, which reads the check of each level
   * - drop at 1.25 times the all-gates-open power
     - 2.02% on VDD and 2.04% on VSS as the sum of the levels, 1.65% and 1.89% as one grid, against 3%
     - Release 1.0
   * - SLVT count on the final netlists
     - slice 1.7%, top 5.5%, against 35%
     - Release 1.0

The top's first whole run failed structure on the lockup latch and on 23 inputs that nothing reads, and crossings on a ``shift`` entry for ``scan_en`` that no longer matched, and these are now listed in its configuration with their reasons (commit a418de4).
It failed levels because the slice had not yet signed off when it ran, and IR drop as the Power grid section gives.

Mutant in the request synchronizer clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One control mutant of the top survives the bench (survivor 95), and no register port reset within the specification can reach it.
It removes the clear from the second stage of the request synchronizer (``u_regport.u_req_sync``), so that stage takes the first stage's value while ``handshake_rst`` is high.
The first stage is still cleared.

``handshake_rst`` comes from the ``clk`` synchronizer of ``rst_reg_n`` and holds the ``clk`` side of the handshake in reset from C3 to Cj+2 (interface specification, section Register port reset).
At C3 the design loads 0 into both stages, while the mutant loads the old first stage into the second.
At C4 both load the cleared first stage, so from C4 on the two hold the same state.
The mutant therefore differs only in ``request_sync``, and only for the ``clk`` cycle from C3 to C4.

``request_sync`` has two readers, and ``handshake_rst`` overrides both at C4.
``access`` is gated by ``~handshake_rst``, so no register access is performed, and the acknowledge register and the read data hold are reset.
The difference could only be seen if C4 were already out of reset, which needs ``rst_reg_n`` to be sampled low at a single ``clk`` edge.
The minimum length of ``rst_reg_n`` is two ``clk_reg`` periods, and with ``clk_reg`` at 100 MHz or slower that is at least 20 ns, or 24 ``clk`` periods at 1.2 GHz.
The argument needs only that the ``clk`` period is no longer than the ``clk_reg`` period, because a pulse of two ``clk_reg`` periods then spans at least two ``clk`` edges.

From an unknown start state the ``clk`` reset synchronizer can hold 0 in its second flop and 1 in its first, so ``handshake_rst`` is high before the first ``clk`` edge after power-up, low after it and high again from the second.
The mutant can then keep a 1 in ``request_sync`` into the second edge and perform one access there, with whatever the transfer field registers hold.
That edge comes before E5 of the core reset, and every register that an access can write is an injection, record or counter register, which the core reset clears.
The acknowledge that the access raises is reset at the next ``clk`` edge, and whatever it passes to ``clk_reg`` is cleared at P3, before the master reads ``reg_ack``.
This part of the argument relies on ``rst_n`` being low at power-up together with ``rst_reg_n``, as the bench drives them.

The bench run ``reset_reg_ratio`` drops ``rst_reg_n`` alone for its minimum length at a random point of each ``clk`` cycle of a transfer in turn (96 cycles, with ``clk_reg`` at 100 MHz and a random phase), and then at random points of 32 transfers at random ``clk_reg`` periods from 10 ns to 30 ns.
On a copy of the RTL with the mutation applied, the run passes in the four-state simulator from an unknown start and in Verilator from a random start (seeds 8, 21, 22 and 23).
A probe on the mutated synchronizer counted 61 edges at which the second stage kept a 1 under the clear, each followed by another edge in reset.
In six further runs from random two-state start states, two showed the power-up case above at the second ``clk`` edge (1.349 ns), one of them with an access performed, and both passed.
A reset shorter than the minimum length was not simulated.
The interface specification requires both resets low from the time ``clk`` starts (section Resets, Power-up), so the power-up part of the argument holds for every system within the specification. The reset simulation now also probes the request synchronizer, and a netlist whose second flop has lost its clear fails there (run record Synchronizer probes in the reset simulations), although no port of the bench sees the difference.
The mutant is therefore taken as equivalent under the specification, and the bench is not changed to reach it.
