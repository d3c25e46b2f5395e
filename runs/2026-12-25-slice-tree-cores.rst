Slice clock tree on three cores
===============================

The slice's clock tree must stay within 5% in buffer count on the frozen core of 73.44 um and on the nearest row pairs either side, 72.90 and 73.98 um.
Release 1.1 measured this by hand (run record Register file placement and the slice clock tree, section Three cores).
The measurement is now a make target, ``make slice-tree-cores``, which takes the slice's present netlist through the tree step (``4_1_cts``) on each core in its own folder under ``build/slice_tree/``, counts the tree in each and compares the counts.
The cores and the limit are ``SLICE_TREE_CORES`` and ``SLICE_TREE_LIMIT_PCT`` in ``flow/slice.mk``.

Unless named otherwise, the figures below come from ``make THREADS=4 slice-tree-cores`` followed by ``make THREADS=4 slice-tree-cores-fault``, at 8278c8e with this run's changes, on the netlist in ``build/vrf_slice/synth/vrf_slice.v``.

Counting the tree
-----------------

``flow/slice/tree_size.tcl`` walks the clock from the source port of each clock in the functional constraints, through buffers, inverters and clock gates, down to the registers' clock pins, as the libraries classify each cell and pin.
Every buffer or inverter passed on the way, whose output drives a net with a load, is counted.
A clock that reaches any other pin stops the count with an error, so that a tree the walk does not understand is never reported short.
A buffer or inverter on the clock whose output drives nothing would be counted apart as a dummy load, and none was found.

The count is split into the builder's own buffers and the fixed ones that the register file placement adds before the tree (80 pairs of half buffers and 8 spine buffers, 168 in all, named ``*_buffer`` and kept).
The walk was chosen over the nets' sig type so that a net left untyped would still be counted.
A query of the buffers that drive nets of sig type ``CLOCK``, run by hand and not kept, gave the same three counts.

``flow/slice/tree_size.py`` compares the totals, fixed buffers included, as release 1.1 did.
The tree is within the limit when the largest total over the smallest is at most 1 + ``SLICE_TREE_LIMIT_PCT``/100.
A missing or unreadable count file, or a total that is not the sum of its two parts, fails the check.

Results
-------

.. list-table:: Tree buffers after ``4_1_cts``, ``build/slice_tree/<core>/``
   :header-rows: 1

   * - core, um
     - placed utilization
     - tree buffers
     - from the builder
     - fixed
     - leaf buffers
   * - 72.90
     - 51.7%
     - 241
     - 73
     - 168
     - 62
   * - 73.44
     - 50.5%
     - 239
     - 71
     - 168
     - 62
   * - 73.98
     - 50.1%
     - 246
     - 78
     - 168
     - 68

Utilization is that of ``3_place.summary`` in each folder, and the leaf buffers are the builder's own report in ``4_1_cts.log``.
Every core has 96 clock gates and 3,648 register clock pins on the tree.
The builder's counts in its own log (73, 71 and 78) match the walk's.
The frozen core's folder is the same layout as ``build/vrf_slice``: its ``3_place.def`` and ``4_1_cts.def`` are identical byte for byte.

The check printed::

   PASS clock tree buffers 241 (72.90), 239 (73.44), 246 (73.98), largest over smallest 1.0293, spread 2.93% against 5%; from the builder 73, 71, 78, fixed 168, 168, 168

.. list-table:: Against release 1.1
   :header-rows: 1

   * - build
     - 72.90
     - 73.44
     - 73.98
     - spread
   * - release 1.1, counted by hand
     - 240 (72)
     - 249 (81)
     - 247 (79)
     - 3.8%
   * - present netlist and flow, ``make slice-tree-cores``
     - 241 (73)
     - 239 (71)
     - 246 (78)
     - 2.9%

The builder's share is in parentheses.
Run on release 1.1's ``4_1_cts.odb`` of the frozen core, ``flow/slice/tree_size.tcl`` gives 249 buffers with 81 from the builder, the figure that was counted by hand.
Release 1.1's builds of the other two cores were not kept, so those two figures come from the record alone.

The 73.98 um core takes 6 more leaf buffers than the other two, and that accounts for most of its 7 extra buffers.
The fixed 168 buffers dilute the spread: the builder's share alone goes from 71 to 78, 9.9%, which would miss the limit if it were measured on that share.

Time and checks
---------------

From an empty ``build/slice_tree/``, ``make THREADS=4 slice-tree-cores`` took 82.7 s wall for the three cores one after another.
The fault target then took 6.8 s.
A second call of both targets rebuilt no layout (the dates of the three ``4_1_cts.odb`` were unchanged).

Each core is built by a sub-make that is given ``-o`` on the netlist and ``SLICE_NETLIST`` pointing at it.
The dry runs (``make -n``) of both targets list no synthesis step and no write under ``build/vrf_slice``.
They do list every stage of every core, because the stage stamps compare their contents only when they run.
A listing of ``build/vrf_slice`` (183 files, with times and sizes) was the same before and after the run.

``make slice-tree-cores-fault`` writes bad copies of the three count files into ``build/slice_tree/faults/`` with ``tests/cases/tree_size_fault.py`` and requires a ``FAIL`` line from the check on each.
It also moves the clock onto an ``AND2`` input in a copy of the 72.90 um tree (``tests/cases/tree_clock_to_data.tcl``) and requires the count to stop.
All four faults were caught:

.. list-table:: Fault cases
   :header-rows: 1

   * - case
     - result
   * - 72.90 um grown to one buffer past the limit (251)
     - ``FAIL`` largest over smallest 1.0502, spread 5.02% against 5%
   * - 73.98 um count missing
     - ``FAIL`` no such file
   * - 72.90 um total spelled out
     - ``FAIL`` line 3 not understood
   * - clock on ``_13371_/A``
     - count stopped, clock net ``clk`` reaches a cell that is neither a buffer, an inverter, a clock gate nor a register's clock pin, and no count file written

A spread of exactly 5.00% (210 over 200, written by hand outside the project) passes, and fails against a limit of 4.9%.

Not checked
-----------

* Only one placement of each core was built, with no seed varied, so how far the builder's share moves between runs on one core is not known.
  The release 1.1 record saw one small change in global placement move the count by 25 buffers without the spine.
* The cores were taken to the tree step only.
  Repair, routing and sign-off were not run on 72.90 and 73.98 um, and the 72.90 um core ended the tree step at -4.0 ps of setup at SS in ``func`` before repair (+38.9 and +35.9 ps on the other two).
* The targets are not part of continuous integration.
