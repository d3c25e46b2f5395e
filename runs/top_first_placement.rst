Top first placement
===================

This is the first placement of ``vrf_top`` on the synthesized top netlist (11,252 cells, 1,966 registers) and the slice's own views (LEF and slow Liberty written from the slice's placed database, 74.574 x 75.060 um).
It ran ``make place-top picture-top ir-top`` with four threads.
Timing is at the slow corner with the functional constraints (5% derate, 25 ps setup uncertainty) and ideal clocks, after timing-driven global placement, repair_design and detailed placement.
The slice's views come from its placement, before its clock tree and routing, so the slice arcs are estimates.

Floorplan
---------

.. code-block:: text

   die_um 348.462 228.420
   slice_um 74.574 75.060
   u_slice_0 R0 13.014 14.040 87.588 89.100
   u_slice_4 MX 13.014 139.320 87.588 214.380
   channel_um_0_1 8.046
   port_column_um 13.014 13.014
   strip_um 14.040 14.040
   spine_um 50.220 centre_y 114.210
   keepout_um 214.231 104.210 234.231 124.210

The bump list has 17 VDD and 17 VSS sites on the 50 um checkerboard, and the monitor's site at (224.231, 114.210) um.

Results
-------

.. code-block:: text

   setup_wns_ps -42.7
   setup_tns_ps -169.3
   instances 25772
   cells 17557
   taps 8215
   utilisation_pct 7.7
   vt_SL 123 0.7%
   keepout_instances 0
   keepout_supply_shapes_below_M8 0
   path_x2_arrival_ps 730.6 budget 560 slack 67.0 from u_xbar.gen_slice[0].x1_source[9] to u_xbar.gen_slice[7].result[9]
   path_d_arrival_ps 669.2 budget 460 slack 75.4 from u_decode.a_st_go to u_slice_7/inj_st
   path_d_load_arrival_ps 638.2 budget 460 slack 101.5 from u_decode.lane_ld_data[248] to u_slice_7/ld_data[24]

Utilization is the top's cell area over the top's own rows (31,781 um²).
Timing-driven placement added 570 um² of buffers (+39%), mostly on the source broadcast, the operation distribution and the load and store lanes.
The drop estimate at 53.9 mW (6.0 mW charged to each slice) is 0.84% on VDD and 0.94% on VSS.

Every functional path meets the cycle, the worst by 13.4 ps (``u_xbar.x1_ix_byte[0]`` to ``u_xbar.gen_slice[3].index_error``).
Both crossbar budgets of the plan are exceeded, X2 by 171 ps and D by 209 ps, while still meeting the cycle with ideal clocks.
The X2 path crosses eight buffers of the broadcast tree before the and-or select, and the D path has the injection mask gate halfway along the distribution wire.

Scan outputs
------------

The six failing endpoints are the functional-mode scan outputs of the north row, where the functional constraints set an output delay of 417 ps.

.. code-block:: text

   u_slice_7 -> scan_out[14]   -42.7
   u_slice_6 -> scan_out[12]   -35.8
   u_slice_4 -> scan_out[8]    -35.5
   u_slice_5 -> scan_out[10]   -31.1
   u_slice_7 -> scan_out[15]   -13.4
   u_slice_6 -> scan_out[13]   -10.9

The slice view gives 267 ps from its clock to ``scan_out``, which leaves 124 ps for about 250 um from the north row's outer edge to the south pins.
Moving each column's chain pins under the channel east of it, where the north chains' buffers can stand, had taken the worst of these paths from -25.5 ps to +11.0 ps with the earlier stand-in views.
Pins straight under each slice's own scan pins were worse (-61.9 ps), because the wire crosses two slices without a buffer.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - scan pins
     - WNS (ps)
     - TNS (ps)
   * - stand-in
     - stand-in, 67.986 um
     - under each column, 25 to 55 um in
     - -25.5
     - -29.5
   * - stand-in
     - stand-in, 67.986 um
     - under the channel east of each column
     - 11.0
     - 0.0
   * - this run
     - slice's own, 74.574 um
     - under the channel east of each column
     - -42.7
     - -169.3
   * - trial
     - slice's own, 74.574 um
     - under each slice's scan pins
     - -61.9
     - -326.6

Open
----

The worst slack misses the placement target of -42 ps by 0.7 ps, all of it on functional-mode scan outputs that carry no data in that mode.
The 417 ps budget on ``scan_out`` in the functional constraints cannot be met from the north row at this die size, so that budget needs a reason of its own in the constraints or a figure that follows the chain length.
No clock tree, routing or hold repair was run, and hold (-20.2 ps with ideal clocks) is not judged here.
The top's scan flops are not swapped or stitched yet, so chains 16 and 17 are still tied low.
