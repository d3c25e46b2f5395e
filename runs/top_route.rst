Top routing and layout stream
=============================

This run takes the repaired top through global route, detailed route with repair on extracted wires, the antenna check, filler and the layout stream.
It ran ``make fill-top flat-top gds-top`` on the slice views written at 23:13 and the slice stream ``build/vrf_slice/6_final.gds``, first with four threads and again with eight once the port regions were mended.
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

Port registers out of their columns
-----------------------------------

Sign-off's first whole run on this layout failed the VSS drop at 1.19% (limit 1.1%), with its worst point at a clock buffer at the north end of the channel between slices 4 and 5:

.. code-block:: text

   fail drop/VSS: 1.1889 % (at most 1.1), 8.32 mV at clkbuf_3_3__f__02913_ (89.64, 213.3)

The cells around it were ``lane_ld_data`` registers, which the floorplan puts in the west port column.
The scan swap had dropped every swapped flop from its placement group, so five of the six port regions were empty and the port registers stood wherever placement liked, here beside the slices' load pins (see the record of the top's scan and placement).
With the groups kept, the whole flow was run again.
The load lanes now carry the long wire instead of the ports, the worst routed path is the read address distribution from the west column to slice 7, and the input ports need fewer hold cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, registers out of their columns (ps)
     - setup WNS at SS, columns kept (ps)
     - hold at FF, columns kept (ps)
   * - placement, ideal clocks
     - 19.6
     - -112.1
     - 6.9
   * - tree
     - -111.5
     - -180.7
     - -54.5
   * - repair
     - 10.1
     - 47.6
     - 5.6
   * - global route
     - -1.1
     - 36.0
     - 8.8
   * - routed and filled
     - 5.1
     - 6.7
     - 7.8

On the routed top with the columns kept, the register offset is 5.2 ps and the spread of the port registers 9.3 ps at SS, and there are 21,722 cells (cell area 2,757 um²).
Global route left no overflow, and its tightest gcells moved to the north-east corner beside the east column (114% of what detailed routing can fill).
The router again left no violation (318,071 um of wire, 249,539 vias).

Flat timing
-----------

``make flat-top`` times the filled top with each slice as its own routed netlist and extracted parasitics, one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - top registers' mean after the slices' registers' mean (ps)
   * - func, SS
     - 5.9
     - 23.7
     - 6.5
   * - func, FF
     - 218.0
     - 7.8
     - 0.5
   * - shift, SS
     - 3996.9
     - 23.7
     - 6.5
   * - shift, FF
     - 4740.9
     - 7.8
     - 0.5

Denser M7 straps
----------------

The sign-off drop check then failed on VDD at the north end of the west column, and the M7 straps were set at a 2.7 um pitch in place of 5.4 um (see the record of the top's sign-off runs).
The whole flow ran again from the power grid on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold at FF (ps)
     - cells
   * - placement, ideal clocks
     - 24.3
     - 0.0
     - 7.1
     - 18,734
   * - tree
     - -43.2
     - -267.6
     - -58.1
     - 18,938
   * - repair
     - 32.3
     - 0.0
     - 7.2
     - 20,825
   * - global route
     - 60.2
     - 0.0
     - 9.8
     - 21,602
   * - routed and filled
     - 4.1
     - 0.0
     - 9.8
     - 22,023

Global route left no overflow (7.88% of the capacity used), and the router no violation (317,524 um of wire, 10,876 um of it on M7).
On the filled top the register offset is 6.9 ps at SS and 2.9 ps at FF, and the spread of the port registers 20.4 ps at SS.
Flat timing gives 3.4 ps of setup slack at SS and 9.8 ps of hold at FF in ``func``, with the top's registers 8.2 ps (SS) and 1.8 ps (FF) after the mean of the slices' registers.

Port bands clear of the strip corners
-------------------------------------

The drop check still failed on VDD in the north-west strip corner, and the port regions now stop at the slice rows (see the record of the top's sign-off runs).
The whole flow ran again from the floorplan on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold at FF (ps)
     - cells
   * - placement, ideal clocks
     - -105.9
     - -233.5
     - 7.0
     - 18,649
   * - tree
     - -188.9
     - -830.7
     - -58.4
     - 18,887
   * - repair
     - 35.7
     - 0.0
     - 6.2
     - 20,688
   * - global route
     - 59.2
     - 0.0
     - 7.2
     - 21,131
   * - routed and filled
     - 5.6
     - 0.0
     - 7.1
     - 21,723

Global route left no overflow (tightest gcells at 116% beside the north-east slice), and the router no violation (316,208 um of wire, 255,650 vias).
Hold in ``shift`` at SS is 2.9 ps, on ``scan_en`` into the first flop of chain 17.
On the filled top the register offset is 9.6 ps at SS and 1.7 ps at FF, and the spread of the port registers 12.6 ps at SS.

Flat timing gives 4.6 ps of setup slack at SS and 7.1 ps of hold at FF in ``func``, with the top's registers 10.9 ps (SS) and 0.6 ps (FF) after the mean of the slices' registers.
In ``shift`` at SS it finds hold failing by 9.8 ps on that same ``scan_en`` path.
The constraints count the port delays from the mean clock arrival of the registers, and in the flat view that mean takes in the slices' 24,000 registers, which lie 10.9 ps earlier than the top's, so the reference moves by about that much.
Sign-off times the top with the slices as Liberty views, where the mean covers the top's own registers only, and the path is no crossing between the levels.
The miss is listed here and was not mended.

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

The judging here is the flow's own, on its own extraction, and sign-off's own figures are in the record of the top's sign-off run.
The stream was not checked for DRC or LVS outside sign-off.
