Top routing and layout stream
=============================

This run takes the repaired top through global route, detailed route with repair on extracted wires, the antenna check, filler and the layout stream.
It ran ``make fill-top gds-top`` with four threads on the slice views written at 23:13 and the slice stream ``build/vrf_slice/6_final.gds``.
Signals are routed on M2 to M7, and the slices, whose abstract closes M1 to M6, are crossed on M7 only.

Slice pins off the tracks
-------------------------

The first detailed route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice_0/chk_wb (vrf_slice). 2008 pins have none ...
   2008 pins of blocks lie on no track of their layer ...

The slice's signal pins are 24 nm wide on its own M5 tracks (0.012 um plus multiples of 0.048 um from its origin), and the floorplan placed the slices on the site grid alone, 13.014 um from the die's edge, between two M5 tracks of the top.
The floorplan now rounds each slice column to a common multiple of the site width and the pin layer's pitch (0.432 um), taken from the slice's own LEF.
The channels grew from 8.046 to 8.370 um and the die from 348.462 to 349.812 um wide, and the floorplan check still passes (limit 12 um).

Global route
------------

.. code-block:: text

   Overflow of the first routes: 8901 tracks on 6510 gcell edges
   Total          7670805        560640            7.31%             0 /  0 /  0
   Tightest area (210.9, 122.0) (213.2, 124.3) um: 113% of what detailed routing can fill; 0.1% of the die is above 100%.

No overflow is left.
The tightest gcells lie against the west side of the keep-out, where the source broadcast and the operation distribution pass it.
Setup at SS ended at -1.1 ps (TNS -1.1 ps) on ``ld_valid`` into the clock gate of the load lanes, and hold was met at both corners in both modes, so detailed routing was started.

Detailed route and repair
-------------------------

The router left no violation (317,093 um of wire, 246,498 vias), and ``check_antennas`` found none (the kit has no antenna rules).
Repair on the extracted wires, in the same two-mode session as before, then closed the last input paths with 40 buffers, 44 hold cells and 31 resized cells.

The first judging of the filled top showed a register mean of 323 ps at SS against 480 ps from the estimates, and hold failing by 127 ps in ``shift``.
Its extraction had not reached the timer: ``extract_parasitics`` without ``-for_timing`` leaves the timer on no wires until a SPEF is written and read back, and every net showed no wire capacitance.
The judging script now extracts with ``-for_timing``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold at FF (ps)
     - register offset at SS (ps)
     - port register spread at SS (ps)
     - overflow
     - router violations
   * - global route
     - -1.1
     - -1.1
     - 10.7
     - 16.3
     - 19.8
     - 0
     -
   * - routed, before repair
     - -4.2
     - -10.5
     - 11.2
     - 3.1
     - 13.5
     -
     - 0
   * - routed and repaired, filled
     - 5.1
     - 0.0
     - 11.1
     - 2.8
     - 13.9
     -
     - 0

The register offset is the top registers' mean arrival less the slice pins' mean and the slice's insertion delay, and the spread is the largest distance of a register on a data port path from the mean.
Both modes are met at both corners on the filled top: ``shift`` keeps 4,450 ps of setup and 11.1 ps of hold at FF.

The floorplan and scan check passes on the filled top as well: both chains are 978 flops long after repair, with one clock change and no synchronizer flop.

Stream
------

``flow/top/stream.py`` streams the filled top with KLayout from its DEF and the kit's cell layouts, and copies the slice's own stream into the ``vrf_slice`` cell.
Instances of kit cells inside the slice point at the top's copy of each cell, and the slice's other cells (its vias) are copied under new names, because the two streams may give one name to different vias.

.. code-block:: text

   vrf_slice: 330846 instances from build/vrf_slice/6_final.gds
   249 cells, 29 via cells
   wrote build/vrf_top/6_final.gds

Not checked
-----------

The judging here is the flow's own, on its own extraction, not sign-off's.
No flat timing across the levels was run.
The stream was not checked for DRC or LVS outside sign-off.
