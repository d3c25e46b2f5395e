Nooksack-VRF integration notes
==============================

Nooksack-VRF is delivered as the hard block ``vrf_top``, which contains eight placed copies of the hard block ``vrf_slice``.
One copy is placed in each core at the core's hottest spot, with its ports as the interface specification lists them and its pins on the sides given in the design plan, section Floorplan.

Hand-off views
--------------

The Makefile builds every view of both levels from a clean checkout.
Until the full build signs off at both levels, the README says so and names the database that the views come from.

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
``clk_reg`` enters on the south edge and is asynchronous to ``clk`` in functional operation.
In scan shift the tester drives both clocks in phase at 100 MHz.
The port budgets that the block's constraints assume are tabled in the design plan, section Budgets, with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

``rst_n`` and ``rst_reg_n`` are active low, may be asserted asynchronously and are synchronized inside the block.
Each may be asserted alone, and each must meet the minimum length that the interface specification gives in section Resets, together with the first edge at which the block accepts an operation.

Scan
----

The scan pins (``scan_en``, ``scan_mode``, ``scan_in[17:0]`` and ``scan_out[17:0]``) are on the south edge.
The 18 chains shift together.
Chains 2k and 2k+1 pass through slice k, and chains 16 and 17 through the top, which has a lockup latch where its chain moves from ``clk_reg`` flops to ``clk`` flops.
A slice chain holds about 1,600 flops and a top chain about 1,000 (estimate, to be replaced by the chain lengths of the first stitched run).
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
It contains no core cells, no core straps below M8 and no core routing on M1 to M7, and the LEF leaves those layers open there for the monitor.
The bump above the keep-out belongs to the monitor and its own quiet supply, and must not be tied to the core supply.
Every other bump over the block is a core supply bump on a 50 um VDD and VSS checkerboard that lands on M9, as the bump assignment lists.

Issue rules
-----------

The block has no stall, interlock or bypass.
Issue logic must space dependent operations by the fixed latencies that the interface specification gives in section Timing.
When both retry channels request in one cycle, the recovery unit must take the execute retry first, as that specification's section Checks states.
