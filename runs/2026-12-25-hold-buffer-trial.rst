Hold buffers of the kit
=======================

The kit's hold buffers ``HB1xp67`` to ``HB4xp67`` are barred with the other thin cells at every step of both levels.
They were tried for hold repair alone on copies of release 1.2's builds (layouts of commit 976f0bc, grade 1300 constraints), rebuilt from the repair after the tree through the filler cells.
A setting lifted the bar on the named cells just before each ``repair_timing -hold`` of the repair after the tree and of the global-route stage, and barred them again just after.
The routed repair stayed barred, because it runs setup and hold in one call and the bar is a library setting.
With the setting empty both copies rebuilt byte for byte equal to release 1.2 (DEF and database of every stage from the repair after the tree on).
The setting was not kept in the flow.

.. list-table:: the cells against ``BUFx2`` (RVT, 10 ps input slew, 0.72 fF load; rise and fall in ps)
   :header-rows: 1

   * - cell
     - sites
     - area (um²)
     - FF
     - SS
   * - ``BUFx2``
     - 5
     - 0.0729
     - 13.2 / 13.9
     - 23.6 / 27.0
   * - ``HB1xp67``
     - 4
     - 0.0583
     - 14.8 / 15.3
     - 28.3 / 30.4
   * - ``HB2xp67``
     - 5
     - 0.0729
     - 21.7 / 24.1
     - 42.2 / 50.8
   * - ``HB3xp67``
     - 6
     - 0.0875
     - 29.4 / 34.1
     - 57.8 / 74.1
   * - ``HB4xp67``
     - 7
     - 0.1021
     - 37.8 / 45.2
     - 74.8 / 99.5

``HB4xp67`` gives about three times the delay of ``BUFx2`` at FF and 3.2 to 3.7 times at SS, so each picosecond it adds for hold costs more at SS than a buffer's does.
All pins lie on M1, with the input's C shape of ``BUFx2`` and shorter output arms.

Two trials were run: A with all four cells, and B with ``HB2xp67`` to ``HB4xp67`` only, because in A the top's repair turned ordinary buffers into ``HB1xp67``, which is smaller than ``BUFx2``.

.. list-table:: routed and filled, flow's figures at grade 1300
   :header-rows: 1

   * - figure
     - release 1.2
     - A
     - B
   * - top hold cells
     - 2,619
     - 1,234 (1,176 HB)
     - 1,126 (763 HB)
   * - top chains of three or more, longest
     - 387, 10
     - 213, 7
     - 158, 7
   * - other top buffers turned into HB cells (after repair, at the end)
     - 0
     - 1,080, 437
     - 143, 84
   * - top SLVT share
     - 8.7%
     - 14.2%
     - 7.9%
   * - top setup at SS, hold at FF
     - +13.4, +7.1 ps
     - +12.7, +8.2 ps
     - +13.2, +6.5 ps
   * - slice hold cells
     - 369
     - 236 (all HB)
     - 228 (112 HB)
   * - other slice buffers turned into HB cells
     - 0
     - 35
     - 36
   * - slice hold at FF (margin 15 ps)
     - +13.8 ps
     - +11.0 ps
     - +9.5 ps
   * - router violations, antenna violations, both levels
     - 0, 0
     - 0, 0
     - 0, 0

The router converged to no violations at both levels in both trials, and OpenROAD's ``pin_access`` found an access point for every pin of A's slice (82,423 pins), A's top (79,637) and B's top (79,489); B's slice was not checked that way.
On the top the repair after the tree reported packed rows in the port columns and ended short of its margin (RSZ-0064, "Unable to repair all hold checks within margin"), took setup from 31.7 ps to 1.5 ps (A) or 0.7 ps (B), and resized 7,150 or 4,611 cells in the same call to win it back.
On the slice the worst hold path at FF ran through a port input buffer that the repair had resized to ``HB2xp67``, which lost about 4 ps from placement to extraction.

The hold buffers were not taken.
Routing and pin access stayed clean, but the repair did not use them for hold alone: it resized ordinary buffers into them at both levels, raised the top's SLVT share in A, and missed its own margin in the port columns.
Chains of three or more remained at the top in both trials.
Release 1.3's rebuilt top, with the margins by class and the hold repair aimed at its margin, carries fewer hold cells without them (record Release 1.3).
Not tried: the setting together with ``-skip_size_down`` on the hold repair, which would stop the resizing for area.
