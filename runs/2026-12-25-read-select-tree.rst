Read select tree
================

Each read port of the slice's register file was an 80:1 select written as an AND-OR over one-hot decodes of the whole 7-bit address.
It is now written as a tree over groups of four entries, with the entry in the group and the group both decoded straight from the address.
The module's ports, the entry names and the write side are unchanged, and addresses at or above ``ENTRIES`` still read 0.

Cause
-----

Release 1.1's slice meets 833.3 ps, but its read paths are among the longest in the slice.
In the routed and filled slice (``5_3_fill.func.ss.setup.rpt`` of release 1.1) the worst store read runs from ``rd2_addr_d[2]`` to ``st_data[0]`` in 684.3 ps from the clock pin to the D pin, with a slack of 70.3 ps at 833.3 ps.
At 769.2 ps that leaves about 6 ps in the slice's own timing, before what flat timing across the levels takes, which was not measured here.
The sign-off setup report of the slice lists only its five worst paths, all in the shift unit, so the read path was read from the flow's report.

.. list-table:: Release 1.1, ``rd2_addr_d[2]`` to ``st_data[0]``, routed and filled, SS (ps)
   :header-rows: 1

   * - part
     - cells
     - delay
   * - address flop, clock to output
     - ``SDFHx1``
     - 67.6
   * - decode, three levels
     - ``NOR2``, ``NAND2``, ``OR2`` (fanout 20)
     - 166.3
   * - select buffers
     - ``BUFx2`` (fanout 4), ``BUFx2`` (fanout 20)
     - 132.6
   * - select and OR tree, four levels
     - ``OA332``, ``AND4``, ``AND5``, ``AND4``
     - 276.0
   * - store error injection
     - ``XNOR2``
     - 41.9

At placement (``3_place.setup.rpt`` of release 1.1) the worst read path is on R1, from ``rd1_addr_d[3]`` to ``rd1_data[26]``, arriving at 721.1 ps with a slack of 57.0 ps.
Its decode takes four levels (``AND2``, ``AND3``, ``INV``, ``OR2``, 168.2 ps) and two select buffers 161.9 ps, and its OR tree (``OA332``, ``AND4``, ``AND5``, ``AND4``, ``INV``) 311.3 ps.
In both reports the decode of the whole address and its buffers come before the first gate that sees the data, and the tree behind it is four levels of wide AND and OA cells.

Group size
----------

Four group sizes and two other forms were synthesized and placed with the release flow on the frozen core, each in its own folder under ``build/try/`` with ``THREADS=2``, and read with the timing queries of ``flow/slice/read_paths.tcl`` (``make read-paths-slice``), which time every capture pin of each port from that port's address flops with placement parasitics.
The trials were read by a copy of those queries run by hand before the target existed, and the target gives the same figures for release 1.1 and for groups of four.
Arrival is from the clock pin of the address flop, with ideal clocks, at 833.3 ps.
The trial folders are not rebuilt by the project's files.

.. list-table:: Placed slice by read select, all three ports (125 capture pins)
   :header-rows: 1

   * - read select
     - cells placed
     - utilization
     - worst arrival, ps
     - mean arrival, ps
   * - release 1.1, flat
     - 14,943
     - 50.8%
     - 721.1
     - 614.1
   * - groups of two
     - 15,351
     - 51.2%
     - 690.8
     - 635.1
   * - groups of four
     - 14,746
     - 50.5%
     - 632.4
     - 547.8
   * - groups of eight
     - 15,529
     - 52.1%
     - 728.1
     - 631.5
   * - groups of sixteen
     - 15,738
     - 52.1%
     - 680.1
     - 627.4
   * - groups of four, group outputs kept
     - 18,701
     - 56.6%
     - 704.9
     - 611.9
   * - one select an entry, from 3-bit and 4-bit decodes
     - 14,890
     - 50.8%
     - 669.4
     - 632.7

Groups of four were taken.

What synthesis made of it
-------------------------

Synthesis flattens the slice, so the structure was read from the netlist by tracing the cone of single read bits.

* With groups of eight the groups survive.
  Each low decode line is one ``AND3`` of the three low bits, shared by all ten groups, so it drives 400 gates a port and gets a buffer tree of three to five stages.
  Inside a group, ``OA332`` and ``OA22`` cells take three, three and two entries, and the group select (an ``OR3`` over the high bits) enters at the second level.
  The low decode's buffer tree ate the gain: ``rd2_addr_d[1]`` to ``st_residues[1]`` arrives at 728.1 ps.
* With groups of four the groups do not survive.
  Synthesis builds a 2-bit decode of the low bits (``NAND2`` and ``OR2``) and a 5-bit decode of the high bits (``OR4`` and ``OR2``), joins them into one select for each entry with an ``OR2`` of fanout 40, and then builds one tree over all 80 entries, whose first ``OA332`` gates take entries of neighbouring groups (74, 75 and 76 in one gate).
  The decode is all ahead of the data, and no decode is in series with the data past the first data gate.
  On the worst path the tree behind it is ``OA332``, ``AND5``, ``AND5`` and ``NAND2``, one cell fewer than on release 1.1's.
* A ``keep`` attribute on the group outputs, tried only in a trial copy, holds the written tree.
  It cost 3,955 cells more, took the utilization to 56.6%, outside the planned band, and was about as slow as the flat select.

The group boundary is not kept in the RTL, so synthesis is free to fold each group's select into the entry select, and with groups of four it did.
Why it kept groups of eight and not four was not traced further, and keeping the groups as a module of their own was not tried.

Results
-------

The figures below are from ``make THREADS=4 place-slice`` in this run, read by ``make read-paths-slice``, and from the same target with ``READ_PATHS_DB`` set to release 1.1's ``3_place.odb``.
Each stage figure is the delay of the cell and the wire into it, from placement estimates.

.. list-table:: Read paths at placement, 833.3 ps (ps)
   :header-rows: 1

   * - port
     - release 1.1 worst, median
     - groups of four worst, median
     - change of worst
   * - R0 (``rd0_data``)
     - 646.7, 600.9
     - 632.4, 577.6
     - -14.3
   * - R1 (``rd1_data``, ``amount_r``)
     - 721.1, 645.4
     - 594.2, 548.3
     - -126.9
   * - R2 (``st_data``, ``st_residues``)
     - 655.2, 603.3
     - 576.4, 517.4
     - -78.8

.. list-table:: Worst read path of each layout at placement
   :header-rows: 1

   * - figure
     - release 1.1, ``rd1_addr_d[3]`` to ``rd1_data[26]``
     - groups of four, ``rd0_addr_d[4]`` to ``rd0_data[31]``
   * - address flop
     - 79.7
     - 60.9
   * - decode
     - ``AND2`` 45.0, ``AND3`` 29.5, ``INV`` 36.7, ``OR2`` 57.0
     - ``INV`` 19.4, ``NAND2`` 50.0, ``OR4`` 56.2, ``OR2`` 46.9
   * - select buffers
     - 72.7, 89.2
     - 74.9, 88.3
   * - tree
     - ``OA332`` 93.0, ``AND4`` 47.3, ``AND5`` 92.9, ``AND4`` 64.0, ``INV`` 14.1
     - ``OA332`` 87.1, ``AND5`` 51.7, ``AND5`` 50.0, ``NAND2`` 39.4
   * - cells after the flop
     - 11
     - 10
   * - arrival, slack
     - 721.1, 57.0
     - 632.4, 131.5

The worst store read of the new slice is ``rd2_addr_d[2]`` to ``st_data[26]`` at 576.4 ps, ten cells after the flop (``INV``, ``OR3``, ``BUFx3``, ``OR3``, ``BUFx4``, ``OA22``, ``AND5``, ``AND4``, ``AND4``, ``INV``).

.. list-table:: Slice totals
   :header-rows: 1

   * - figure
     - release 1.1
     - groups of four
   * - synthesized cells
     - 13,406
     - 13,229
   * - placed cells (taps aside)
     - 14,943
     - 14,746
   * - placed cell area, um²
     - 2,739.6
     - 2,726.3
   * - placed utilization (floorplan check)
     - 50.8%
     - 50.5%
   * - cells in the read cones, synthesized
     - 4,721
     - 4,594
   * - cells in the read cones, placed
     - 5,072
     - 4,917
   * - setup and hold WNS at placement, ps
     - 36.8, 7.1
     - 71.4, 7.1

The read cones count every cell from the D pins of ``rd0_data``, ``rd1_data``, ``st_data`` and ``st_residues`` back to the first flops, the store error injection included.
They were counted by tracing the netlists with a script that is not part of the project.
The placed utilization stays inside the planned 52% within 2 points, and ``make check-floorplan-slice`` passed all 10 checks.
The worst placed path of the slice moved to the store check (``st_data[0]`` to ``chk_st``, slack 71.4 ps).

Proofs and function
-------------------

``make equiv-regfile-tree`` proves the synthesized slice equal at its ports to the slice RTL with release 1.1's register file (``tests/cases/vrf_regfile.release_1_1.sv``), with the clock gates kept in both; it passed in 46 s with ``THREADS=4``.
Its fault case, ``make equiv-regfile-tree-fault``, synthesizes the slice with ``tests/cases/regfile_read_past_end.patch``, which lets the last group answer every group value from 19 up, so that addresses 80 to 127 read entries 76 to 79.
The proof of that netlist failed with a difference at ``rd0_data[0]``, and the target passed in 57 s.
The target accepts any failed proof as the expected result, and here the checker's verdict was a found difference, not a time-out.
``make equiv-regfile``, the proof against release 1.0's register file, passed on the new netlist in 37 s.
Both new targets run in CI in the slice's lane, as step ``equiv-regfile-tree`` after ``equiv-regfile``, with the lane's two threads.

``signoff run signoff/vrf_slice.toml --only lock,design,bench,coverage,mutants -j 4`` passed all five steps in 336 s (50 mutants caught, 1 equivalent, in ``rtl/vrf_residue_pkg.sv``), with the locked testbench and model unchanged.

The locked testbench was also run on a copy of the sources with the fault case's patch applied (design and bench, ``-j 4``).
The bench failed 8 of its 14 runs on store data, for example ``test=directed,seed=1`` with ``st_data`` read as nonzero where 0 was expected, so the bench reads addresses past the end too.

Not checked
-----------

* The slice was built through placement only. Clock tree, repair, routing and the slice's sign-off were not run, so no routed or sign-off figure of the new read select exists yet.
* The constraints here still hold 833.3 ps. No slack at 769.2 ps was computed, and paths are compared by their arrival.
* Flat timing of the top with the new slice was not run.
* The whole of ``tests/ci.sh`` was not run, because its lanes take 12 threads. Its new step's targets were run one by one as above, and the script was checked for syntax.
* Placement figures of one run each. Port to port, release 1.1's worst paths differ by 75 ps with one select structure, so single worst paths of the trials carry noise of that order, and the trial was judged on the means as well.
