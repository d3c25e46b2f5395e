Top scan and placement
======================

This run swaps the top's flops for scan flops, stitches chains 16 and 17 after the first global placement, and places the top again.
It ran ``make floorplan-top place-top check-floorplan-top check-floorplan-fault-top`` with four threads, on the slice views written from the slice's filled database (``5_3_fill``).
Timing is at SS with the functional constraints and ideal clocks, after global placement, stitching, port buffers, repair_design and detailed placement.

Scan
----

Every plain flop of the top becomes the scan flop of the same drive and threshold after the floorplan, with its enable on ``scan_en``.
The four flops of the request and acknowledge synchronizers keep their plain cell, and the six reset synchronizer flops have no scan twin, so no synchronizer flop can join a chain.

.. code-block:: text

   scan flops swapped in: 1956, synchronizer flops kept: 4
   scan chain 16: 978 flops, 0 on clk_reg
   scan chain 17: 978 flops, 53 on clk_reg

Chain 16 takes the western half of the ``clk`` flops.
Chain 17 takes the 53 ``clk_reg`` flops of the register port first, then a ``DLLx1`` lockup latch on the clock of the last of them, then the eastern half of the ``clk`` flops, so it passes from ``clk_reg`` to ``clk`` once.
Within each half the chain runs through upright columns 4 um wide.
The ties that held ``scan_out[17:16]`` low are removed, and the port buffers now take the chain ends.

The floorplan check traces both chains from ``scan_in`` to their own ``scan_out`` through repeaters and latches, and now also checks their coverage, balance, clock changes and synchronizer flops.

.. code-block:: text

   PASS chains: chains 16 17, lengths 978 978
   PASS chain_coverage: 1956 of 1956 scan flops in the chains
   PASS chain_balance: lengths 978 to 978, limit 10%
   PASS chain_clocks: clock changes 17:clk_reg>clk, at most one a chain
   PASS synchronizers_out_of_chains: 0 synchronizer flops in a chain, 0 made scan flops
   15 passed, 0 failed

The fault case ``tests/cases/top_chain_synchronizer.tcl`` makes the first request synchronizer flop a scan flop and splices it in at the end of chain 16, and the check then fails:

.. code-block:: text

   FAIL synchronizers_out_of_chains: 1 synchronizer flops in a chain, 1 made scan flops {u_regport.u_req_sync.stage1$_DFF_P_} ...

Chain ends and port buffers
---------------------------

The first stitch ran each serpentine from the centre line outwards, so each chain ended at its far port column.
Once every port had its own buffer (``buffer_ports``, with each buffer added to the region of its register), the one failing path was the wire from the north-east corner of the east column back to ``scan_out[17]``, about 340 um through seven ``BUFx2`` repeaters from an x1 flop:

.. code-block:: text

   Startpoint: u_store_path.gen_slice[7].data[31]$_DFF_P_
   Endpoint: scan_out[17] (output port clocked by clk)
   148.3  u_store_path.gen_slice[7].data[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   732.3  data arrival time
   -24.0  slack (VIOLATED)

The serpentine now runs from the edge inwards, so each chain ends beside its scan pins and starts with the long wire from ``scan_in``.
That input is timed too (100 ps budget in ``func``), and keeps 189 ps of slack on chain 16 and 660 ps on chain 17.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - chains
     - port buffers
     - WNS (ps)
     - TNS (ps)
   * - first placement (417 ps scan budget)
     - placement
     - none, tied low
     - no
     - -42.7
     - -169.3
   * - stitched
     - placement
     - centre outwards
     - no
     - 18.2
     - 0.0
   * - stitched
     - routed (5_3_fill)
     - centre outwards
     - no
     - 24.4
     - 0.0
   * - stitched
     - routed (5_3_fill)
     - centre outwards
     - yes
     - -24.0
     - -24.0
   * - this run
     - routed (5_3_fill)
     - edge inwards
     - yes
     - 19.6
     - 0.0

Results
-------

.. code-block:: text

   setup_wns_ps 19.6
   setup_tns_ps 0.0
   hold_wns_ps 8.8
   cells 18564
   cell_area_um2 2680.8
   vt_SL 602 3.2%
   path_x2_arrival_ps 726.8 budget 560 slack 49.8
   path_d_arrival_ps 613.7 budget 460 slack 19.6 from u_decode.ex_vd[0]$_DFF_P_/QN to u_slice_7/ex_vd[0]

The worst path was the distribution of ``ex_vd`` from the west end to slice 7, against the slice's input setup with ideal clocks.

Port registers out of their columns
-----------------------------------

The figures above are of a faulty placement.
The scan swap destroyed each plain flop after making its scan twin, and the twin joined no placement group, so five of the six port column regions lost every register (``GROUPS 1`` in the placed DEF, where the floorplan had six).
The ``ld_data`` and ``st_data`` registers were then placed beside the slices' outer pins, and the long wire moved from the load and store lanes to the ports.
It was found after routing, through a VSS drop hot spot among ``lane_ld_data`` registers at the north end of a channel (see the record of the top's routing).
The swap now adds each twin to the group of the flop it replaces, and the floorplan check has an item ``port_regions`` that fails on an empty region or a member outside its region:

.. code-block:: text

   FAIL port_regions: 6 regions, 13 cells, 5 regions without cells west_south west_north east_spine east_south east_north, 0 cells outside
   PASS port_regions: 6 regions, 2163 cells, 0 regions without cells , 0 cells outside

With the columns kept, placement with ideal clocks gives:

.. code-block:: text

   setup_wns_ps -112.1
   setup_tns_ps -236.8
   path_d_load_arrival_ps 749.6 budget 460 slack -112.1 from u_decode.lane_ld_data[114]$_DFF_P_/QN to u_slice_3/ld_data[18]

The three failing paths are load lanes from the west column to slice 3, some 330 um along the south strip, which placement buffers for slew alone.
This misses the placement bar of -42 ps.
The repair after the clock tree closes them (47.6 ps of slack at SS after repair, 6.7 ps routed), so the bar is met from the tree on.
A setup repair with ideal clocks at placement was tried and taken out again: it ended at -594 ps on paths from the slices into the store registers, because with ideal clocks the slices launch a full insertion delay after the top's registers.

The M7 straps were later set twice as dense for the drop (see the record of the top's sign-off runs), and that flow placed the top at 24.3 ps of slack (TNS 0.0 ps).
The port regions were then ended at the slice rows, clear of the strip corners, and the load lanes to slice 3 again set the placement figure, at -105.9 ps (TNS -233.5 ps), so the final flow misses the placement bar with ideal clocks and meets timing from the repair after the tree on.

Not checked
-----------

Timing here uses ideal clocks, so the slice insertion delay and the top's late registers are not in these figures.
Shift mode was not timed at placement, and hold is not judged before the tree.
No chain was simulated: the scan shift simulation through every chain needs the stitched netlist of the routed top.
The lockup latch is a latch in the final netlist, and the sign-off structure check needs it listed as allowed.
