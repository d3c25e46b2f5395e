Register file placement and the slice clock tree
================================================

The register file's 80 entries of 40 flops are now placed by the flow before global placement, one entry to a flop row with its bits in the order of the read data pins, so that each bit's 80 flops form a column below its pins.
Each entry's clock gate stands in the middle of its row and drives the row through one buffer for each half.
A column of eight spine buffers, each driving ten entry gates, stands beside the gates.
Gates, half buffers, spine buffers and their nets are fixed and kept (dont_touch), so the tree builder works only above them.
Placement is ``flow/slice/regfile_place.tcl``, sourced from the place stage, and is set by the ``SLICE_REGFILE_*`` variables in ``flow/slice.mk``.

All runs below use the netlist synthesized from commit 9f42625 with the changed write select of ``rtl/vrf_regfile.sv`` (committed as d01d756) (13,406 cells, 3,648 flops, 96 clock gates).
Every figure comes from placement estimates unless it says global route.
Each run was made with ``THREADS=5`` in its own folder under ``build/``, named in the tables.

Cause
-----

With the flops free, the placer spreads each entry's 40 flops over its bit lanes, 36 to 72 um wide and 9 to 25 um high (``base``).
The builder then splits every gated net into 3 to 6 leaf clusters (346 buffers behind the 80 entry gates), and how many depends on the core, as the run record Slice clock tree size found on release 1.0's netlist (274, 311 and 438 buffers on three cores).
On the changed netlist the release flow happened to fall into the fine mode on all three cores of this trial (438 to 446), so the jump did not show here, but nothing holds the tree there.

Placing the entries removes the split: every entry gate has exactly two buffers behind it on every core.
What is left to the builder is the net above the gates, with 80 entry gates, 16 other gates and 14 ungated flops as sinks.

Arrangements
------------

Two arrangements were placed with the same script and the same slot grid, flop rows three rows apart with the rows between them left to the write and read logic.

* ``rows``: each entry fills one flop row in lane order, gate in a gap at the middle.
  Entries are stacked in an order that keeps together the entries that share read gates.
  Synthesis merges mostly consecutive entries into each ``OA332``, but not always (6, 7 and 24, or 8, 9 and 63), and this order shortened the read nets by 3% (``trial_rows_ord`` against ``trial_rows_BUFx8``).
* ``blocks``: each entry is a block of 8 bits by 5 flop rows (about 11 x 3.5 um), with its gate in the free row at the block's middle, so each bit lane is split over five columns.

A gate driving its 40 flops directly was too slow in both.
At SS the slew at the flops was 418 ps with ``ICGx1`` on a row and still 63 ps with ``ICGx8DC`` (87 ps on a block).
Each half of an entry therefore gets a buffer.
With ``ICGx1`` and ``BUFx8`` the time behind each entry gate was 139 ps against about 45 ps behind the other gates, and the builder padded the other branches (98 buffers above the gates).
An LVT ``ICGx3`` and LVT ``BUFx12f`` cut it to 71 ps, and the tree's mean arrival fell from 241 to 196 ps.

Building the tree with ``-clk_nets`` on the clock net and the 16 other gated nets only, so that the builder would balance only the nets above the gates, was tried first, in ``trial_rows_BUFx8`` before that folder was rebuilt.
The builder then builds every listed net as a separate tree and does not balance them against each other.
The register file flops came out at 236 ps and the other gates' flops at 481 ps (setup -94 ps and hold -174 ps at SS before repair), so the flow keeps the gated nets with dont_touch instead and lets the builder balance the whole clock.

The trials named in this section (``trial_rows``, ``trial_rows_BUFx8``, ``trial_rows_ord``, ``trial_rows_p2``) were made with earlier states of the placement script, and the present files do not rebuild them.

Results
-------

``base`` is the release flow on the changed netlist (``SLICE_REGFILE_ARRANGEMENT=free SLICE_CLOCK_CLUSTER=``).
``blocks_final`` and ``vrf_slice`` use the present settings, ``vrf_slice`` being the flow's default folder.
Tree buffers count every buffer on the clock from the port to the flops, the half and spine buffers included.
Delay and spread are the mean clock arrival and the timer's spread at the registers at SS in ``func`` after the tree, and skew is the builder's own.
Power is at TT, from OpenROAD's ``report_power`` on the DEF after repair (``4_2_repair``) with placement parasitics and the activity of release 1.0's sign-off.
Of that activity, 12,820 register file flop pins were mapped by name (``$_SDFF_PP0_`` now, ``$_DFF_P_`` at release 1.0; clock, output, scan enable and scan input only).
Write data wire is every net from the write data sources through their buffers to the flops' D gates, and the read tree every net from the flops' outputs up to the next register or port, the scan connection of each output included.

.. list-table:: Arrangements on the frozen core, 73.44 um a side
   :header-rows: 1

   * - figure
     - ``base`` (release flow)
     - ``blocks_final``
     - ``vrf_slice`` (rows, kept)
   * - span of an entry's flops, um
     - 54.3 x 16.2 (35.8 to 72.1 x 9.2 to 25.4)
     - 11.4 x 3.5
     - 57.1 x 0.3 (two halves of 28 um)
   * - buffers behind each entry gate
     - 3 to 6 (346 in all)
     - 2
     - 2
   * - tree buffers
     - 442
     - 257
     - 256 (88 from the builder)
   * - mean delay, spread, skew
     - 190.2, 47.1, 8.3 ps
     - 187.8, 45.6, 10.2 ps
     - 196.3, 41.5, 6.9 ps
   * - largest slew at an entry flop, SS
     - 27.5 ps
     - 19.1 ps
     - 22.3 ps (31.1 ps at global route)
   * - write data wire, length at placement / global route
     - 9,699 / 18,668 um
     - 26,191 / 36,328 um
     - 7,296 / 13,117 um
   * - read tree wire, length at placement / global route
     - 38,028 / 53,314 um
     - 98,542 / 117,990 um
     - 45,336 / 60,461 um
   * - power at TT, of it clock
     - 4.79 mW, 1.42 mW
     - 4.33 mW, 1.03 mW
     - 4.22 mW, 1.03 mW
   * - pins with activity
     - 60,333 of 83,978
     - 59,104 of 84,015
     - 58,533 of 83,006
   * - setup at SS, hold at FF after repair
     - +29.7, +15.0 ps
     - +31.1, +15.0 ps
     - +29.8, +11.3 ps
   * - setup, hold at global route
     - +21.3, +15.0 ps
     - +35.1, +15.1 ps
     - +23.5, +11.7 ps
   * - utilization placed, after repair
     - 50.5%, 53.6%
     - 51.1%, 52.1%
     - 50.8%, 51.6%
   * - cells after repair
     - 15,713
     - 15,726
     - 15,221
   * - global route wire, first overflow
     - 201,137 um, 193 tracks
     - 246,079 um, 638 tracks
     - 173,014 um, 29 tracks

Lengths at placement are half perimeters of the nets after repair, and those at global route are the router's lengths at ``5_1_grt``.
Hold at FF is the same in ``func`` and ``shift`` in every run.
All three routed globally with no overflow left, but ``blocks_final`` ended with 14.8% of the die above what detailed routing can fill, against 0.1% in ``vrf_slice``.
Without the flop name mapping only 47,518 of ``base``'s pins had activity, and 4.73 mW against 4.79 mW.

The rows come out best in power, tree size, wire and utilization, and were kept.
They save 0.57 mW (12%) against ``base``, 0.39 mW of it in the clock and most of the rest in the logic, with shorter write data wires and 490 fewer cells after repair.
Setup after repair is the same within 2 ps in all three, and hold at FF ends at +11.3 ps against +15.0 ps, which is met but under the repair margin of 15 ps.
At global route the blocks keep 12 ps more setup than the rows.
The read tree is 19% longer than with free flops at placement (13% at global route), because each bit's column is 64 um high.
The blocks draw about as little clock power as the rows, but their write data and read nets are two to four times as long as the rows', and they spend 0.11 mW more.

Three cores
-----------

Each core was built from synthesis to the tree in its own folder, with ``SLICE_CORE_SIZE`` on the make command line (``build/trial_7290`` and ``build/trial_7398``; the release flow in ``build/base_7290`` and ``build/base_7398``).

.. list-table:: Tree buffers by core
   :header-rows: 1

   * - flow
     - 72.90
     - 73.44
     - 73.98
     - spread (largest over smallest)
   * - release flow, changed netlist
     - 446
     - 442
     - 438
     - 1.8%
   * - rows with spine, leaf span 20 um
     - 269
     - 256
     - 261
     - 5.1%
   * - rows with spine, leaf span 60 um, at 34da974
     - 240
     - 239
     - 240
     - 0.4%
   * - the same with the gates' test enables buffered (kept, release 1.1)
     - 240
     - 249
     - 247
     - 3.8%
   * - rows without spine
     - 265
     - 281
     - 251
     - 11.9%

With a leaf span of 20 um the flow missed the target of 5% by 0.1 point.
Without the spine the builder drove the column of entry gates with leaves of 3 gates (``BUFx8``) on one core and up to 10 (``BUFx12f``) on another.
The same rows without spine, with the gates kept only from the tree step onwards, had given 266, 256 and 264 (3.9%): one small change in global placement moved the count by 25.
With the spine the 168 buffers at and below the entry gates are the same on every core, and the rest (101, 88 and 93) is what the builder adds for the 16 other gates and 14 ungated flops (``ex_valid_*``, ``rd*_en_d``, ``chk_*`` and others), which the placer spreads.
Each ungated flop gets its own chain of two or three buffers to match the 71 ps behind the entry gates, and those chains follow the placement.

After repair, setup at SS was +52.3 and +30.2 ps and hold at FF +13.9 ps on 72.90 and 73.98, and placed utilization 51.5% and 50.0%.

The span of a leaf cluster was then widened to 60 um (``SLICE_CLOCK_CLUSTER := 10 60``), wider than any of the other gates' flops lie apart.
The leaves below each of those gates then follow its flop count (at most 10 sinks a leaf) and no longer the placer's spread.
The builder added 72, 71 and 72 buffers on the three cores, so the tree holds 240, 239 and 240 buffers with the 168 at and below the entry gates.
On the frozen core the mean arrival at SS after the tree stayed at 195.8 ps (196.3 ps with 20 um) and the spread at 40.3 ps.
After repair, setup at SS was +27.9, +30.6 and +27.0 ps and hold at FF +13.9, +13.9 and +10.7 ps on the three cores, with placed utilization 51.5%, 50.8% and 50.0% (``build/core_7290``, ``build/vrf_slice`` and ``build/core_7398`` at commit 34da974, each built from synthesis).

Clock slew
----------

At global route (``5_1_grt``) the entry gates' outputs, which drive only the two half buffers, reach 55.1 ps at SS and 37.2 ps at TT, the clock pins of the entry gates and their flops 31.1 and 23.0 ps, and no clock pin in the slice more than 35.9 and 26.3 ps, against sign-off's limit of 60 ps at the flops at TT.
``report_check_types -max_slew -max_capacitance`` found no violation at either corner.

Checks
------

In ``build/vrf_slice``: ``make place-slice``, ``make repair-slice`` and ``make grt-slice`` ran clean, the floorplan check passed 10 of 10 (placed utilization 50.8%), ``make check-faults-slice`` and ``make check-floorplan-fault-slice`` passed, ``make equiv-slice`` proved the placed netlist with its half and spine buffers equal to the RTL, and ``make early-slice`` passed its five checks (taps, exceptions, constraints).

To rebuild, with the present ``flow/slice.mk``::

   make THREADS=5 grt-slice check-floorplan-slice check-faults-slice equiv-slice
   make THREADS=3 SLICE_DIR=build/core_7290 "SLICE_CORE_SIZE=72.90 72.90" repair-slice
   make THREADS=3 SLICE_DIR=build/core_7398 "SLICE_CORE_SIZE=73.98 73.98" repair-slice
   make THREADS=5 SLICE_DIR=build/blocks_final SLICE_REGFILE_ARRANGEMENT=blocks grt-slice
   make THREADS=5 SLICE_DIR=build/base SLICE_REGFILE_ARRANGEMENT=free SLICE_CLOCK_CLUSTER= grt-slice

Not done
--------

* The three-core target of 5% was missed at 5.1% with a leaf span of 20 um and is met with 60 um, at 0.4% on the placement of commit 34da974 and at 3.8% on release 1.1's.
  Release 1.1 buffers the entry gates' test enables off the ``scan_en`` port and names the half and spine buffers apart from their nets (both found by the slice's sign-off), and that moved the builder's share on the frozen core from 71 to 81 buffers.
  The other gated groups and the 14 ungated flops were not placed or fed the way the entries are.
* Detailed routing, extraction and sign-off were not run on the new placement, so every slack and slew here is an estimate, and the slice views and the top were not rebuilt on it.
* Power was estimated with placement parasitics and with release 1.0's activity, matched by name; 24,473 pins of the new netlist (the new write select among them) had none and got what the tool propagates from the annotated pins.
* The leaf cluster cap at 10 sinks within 20 um was first chosen because it held the buffers behind the other gates at 46 to 60 on every core and placement tried, where the default gave 33 to 41; it was not tried on ``base``.
* The spine fanout was tried at 10 and 20 only (20 gave 248, 267 and 261 on the three cores), the row pitch at 2 and 3 (2 made the read tree 19% longer), and no placement seed was varied.
  SLVT gates, half buffers and spine (``build/slsp_*``), meant to shorten the padding chains, gave 285, 263 and 245 (16%).
  The builder's share moved between 77 and 117 buffers over these variants, so the 5.1% with a span of 20 um was one sample of a spread that the placement did not control.
* The measurement scripts behind the tables (spans, buffers behind gates, wire lengths, power) were run by hand and are not in the repository.
