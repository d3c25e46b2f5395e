Top placement regions
=====================

These trials set which parts of the top get placement regions.
They ran before the slice's own views existed, on a stand-in abstract and timing view of the slice, so every figure below describes the stand-in and none is a result of the design.
Two stand-ins were used: first a block of the planned size (80.028 x 80.190 um, pins on M5 at both edges, M6 supply straps) with a stand-in top netlist of 10,600 cells, then an abstract and timing view written from the slice's placed database (67.986 x 68.040 um) with the same stand-in top netlist.
Timing is at the slow corner with 5% derate and ideal clocks, after global placement, repair_design and detailed placement.

Cause
-----

The first floorplan fenced each half of the spine beside a slice for that slice's capture and result registers.
Global placement treats every region as a fence, so all other cells, the select logic and the repair buffers included, were kept out of both halves of the spine and pushed into the channels and strips:

.. code-block:: text

   [INFO GPL-0019] Utilization:                     8.370 %    (top-level region only)
   X2 path: arrival 830.0 ps (budget 560 ps), slack -52.0 ps
   D path: arrival 851.4 ps (budget 460 ps), slack -68.4 ps

Narrow bands of 15 um at each slice's spine edge, holding the capture and result registers, their clock gates and the select logic in front of the result registers, left the centre of the spine free and recovered most of it on the first stand-in.
On the slice-sized stand-in the same bands lost again, because the broadcast repeaters that timing-driven placement inserts belong to no group and are kept out of the bands.
Adding repair_timing made it worse, since the new buffers landed inside the fences and were legalized up to 174 um away.

Fix
---

Only the port registers get regions, in the 13 um columns at the west and east ends, split by the row of slices that each byte serves.
The spine is left to timing-driven placement, which gathers the select logic around the centre channel and the keep-out.

.. list-table::
   :header-rows: 1

   * - stand-in
     - regions
     - WNS (ps)
     - TNS (ps)
     - X2 arrival (ps)
     - D arrival (ps)
   * - planned size
     - spine halves, registers only
     - -147.8
     - -3095.1
     - 830.0
     - 851.4
   * - planned size
     - 15 um bands with select logic
     - -57.0
     - -57.0
     - 751.2
     - 572.7
   * - slice database
     - 15 um bands with select logic
     - -157.6
     - -12489.5
     - 956.6
     - 645.9
   * - slice database
     - 15 um bands, repair_timing added
     - -255.6
     - -8970.6
     - 1054.9
     - 689.6
   * - slice database
     - port columns only
     - 73.5
     - 0.0
     - 666.5
     - 649.1
   * - slice database
     - none
     - 64.0
     - 0.0
     - 698.7
     - 645.5

Global routing of the band and the port-column placements both finished with 12 and 5 gcell edges over their adjusted capacity, all with free tracks, so the central clump of select logic did not add congestion at this stage.

Not checked
-----------

The stand-in top netlist has a different select structure from the design's crossbar, so the choice rests on the trend and not on the figures.
The comparison was not repeated on the synthesized top netlist, whose first placement with port columns only is in the first placement record.
No detailed routing was run.
