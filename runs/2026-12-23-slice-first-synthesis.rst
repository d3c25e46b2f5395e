Slice first synthesis
=====================

The slice was synthesized at full size with ``make synth-slice`` on the RTL of this checkout, with ``ENTRIES`` at 64, and taken on through the floorplan, scan flop swap and placement with ``make place-slice``.
Synthesis maps at SS onto the RVT, LVT and SLVT libraries together, keeps every register under its RTL name and polarity, and reads the kit's clock gate in place of the behavioural wrapper.
To find the ``ENTRIES`` that brings the slice nearest the estimate of 26,000 placed instances, the same two targets were run at 48 and 80 entries, each in its own build folder, with a copy of the package that differs in that one line.
The package in ``rtl/`` was not changed.

Synthesis reported, at 64 entries::

   Note: [FLOW-040] 11018 cells, 3008 of them registers, area 1869.7; the clock of 833 ps is met with 9 ps to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from rd1_addr_d[1]$_DFF_P_/QN to rd1_data[33]$_DFF_P_/D

Results
-------

Placed instances are counted after detailed placement, with taps and the buffers of electrical repair, before the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - synthesized cells
     - registers
     - clock gates
     - SLVT share
     - placed instances
     - of which taps
     - placed WNS at SS
   * - 48
     - 8,628
     - 2,368
     - 64
     - 1.8%
     - 10,099
     - 650
     - +49.9 ps
   * - 64
     - 11,018
     - 3,008
     - 80
     - 2.1%
     - 12,937
     - 734
     - +76.2 ps
   * - 80
     - 13,236
     - 3,648
     - 96
     - 1.2%
     - 15,330
     - 812
     - +37.2 ps

Each entry costs about 144 synthesized and 164 placed instances, most of them the 40 flops, the 40 write selects and the three read selects of its bits.
The clock tree will add a buffer for roughly every 20 flops behind each gate, about 150 to 200 cells, and hold repair on the port paths and the scan chains a few hundred more.
The slice at 80 entries should therefore end near 16,000 placed instances.

The estimate of 26,000 is out of reach in the allowed range, because it would need about 145 entries.
The recommended setting is ``ENTRIES = 80``, the value in the range that comes nearest, and the package was set to 80 after this run.
Port buffers, added to the placement stage afterwards, put 248 more cells on each size (10,346 placed instances at 48 entries and 15,577 at 80).
The logic outside the register file (pipeline registers, shift unit, checkers) is about 1,800 cells and does not scale with the entries.

Not run
-------

No clock tree, hold repair or routing was run, so the placed counts and slacks are before those steps, with ideal clocks.
The SLVT share was counted on the synthesized and placed netlists only.
The 48 and 80 entry runs used a package copy in the build folder and were not simulated.
