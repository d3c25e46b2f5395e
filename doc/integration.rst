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

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place along the edge
   * - west
     - M4
     - 323
     - ``clk`` fixed on the spine's centre line (y = 114.2 um), ``rst_n``, ``op_bus`` and ``ld_valid`` within the spine (y = 89.100 um to 139.320 um), ``ld_data[127:0]`` south of it and ``ld_data[255:128]`` north of it
   * - east
     - M4
     - 275
     - ``st_valid`` and the retry outputs within the spine, ``st_data[127:0]`` south of it and ``st_data[255:128]`` north of it
   * - south
     - M3
     - 115
     - the scan pins of each column's four chains under the channel east of that column (the east port column for the last), the register port under the west half of slice 2, and ``scan_en``, ``scan_mode`` and chains 16 and 17 under the east half of slice 1

The floorplan check finds every pin on its planned edge and none above M7 (run record Top routing and layout stream).
The south pins are on M3 because the block's own M5 straps run out to the die edge there.

Hand-off views
--------------

The Makefile builds every view of both levels from a clean checkout.
Until the full build signs off at both levels, the README says so and names the database that the views come from.
The slice signs off (run record Slice back end to GDS), and the top's sign-off on its final layout is open.

.. list-table::
   :header-rows: 1

   * - view
     - ``vrf_slice``
     - ``vrf_top``
   * - GDS
     - yes
     - yes, with the slices merged
   * - LEF abstract
     - yes
     - yes, with the keep-out left open on M1 to M7
   * - Liberty timing model
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - final Verilog
     - final Verilog
   * - parasitics
     - SPEF for each corner
     - SPEF for each corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - bump assignment
     -
     - net of every bump site over the block
   * - IR report
     - static drop at the workload's power, and scaled to 1.25 times the all-gates-open power
     - the same

Clocks and resets
-----------------

``clk`` enters on the west edge at the spine and is driven from one point.
The block carries it to the centre of its spine and balances its own tree, and the top's Liberty model gives the resulting insertion delay.
On the final routed top the flow reads a mean ``clk`` latency of 493.3 ps at SS and 272.2 ps at FF at the top's registers, and a mean ``clk_reg`` latency of 461.7 ps at SS and 234.6 ps at FF (flow reports of the layout in record Rebuild after the second plan review).
``clk_reg`` enters on the south edge and is asynchronous to ``clk`` in functional operation.
In scan shift the tester drives both clocks in phase at 100 MHz.
The port budgets that the block's constraints assume are tabled in the design plan, section Budgets, with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.
The scan pins are timed in functional operation at 100 ps outside, and they carry no data there.

``rst_n`` and ``rst_reg_n`` are active low, may be asserted asynchronously and are synchronized inside the block.
Each may be asserted alone, and each must meet the minimum length that the interface specification gives in section Resets, together with the first edge at which the block accepts an operation.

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

The power and drop figures below are from the workload run at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vrf_slice``
     - ``vrf_top``
   * - power
     - 4.38 mW
     - 48.38 mW, the eight slices included
   * - static drop at that power
     - 0.195%, within the slice's share of 0.4%
     - 0.789% on VDD and 0.615% on VSS, within the top's share of 1.1%
   * - drop at 1.25 times the all-gates-open power
     - 0.40% on VDD and 0.47% on VSS in the slice alone
     - 2.02% on VDD and 2.04% on VSS, both levels added, and 1.66% and 1.89% with both levels solved as one grid, against 3%
   * - run record
     - Slice core between placement and routing
     - Slice core between placement and routing; Drop of both levels as one grid

Issue rules
-----------

The block has no stall, interlock or bypass.
Issue logic must space dependent operations by the fixed latencies that the interface specification gives in section Timing.
When both retry channels request in one cycle, the recovery unit must take the execute retry first, as that specification's section Checks states.
A load to the destination of a pending execute must be accepted at least four cycles after that execute, or the execute's result replaces it (interface specification, section Timing).
Issue and the load unit must present ``ld_op`` and ``ld_valid`` at the same edge: either valid alone writes nothing and is not reported.
