Drop of both levels as one grid
===============================

The drop check added, for each slice copy, the top's drop at that copy's supply pins to the slice's worst drop (record Drop by location at the all-gates-open power).
The top's solver ties all supply pins of a slice to one node, so the slice's current spread over its pins as the top grid preferred, and the spread of the top's drop over a slice's area was not measured.
``make power-gates-open`` now also solves both levels as one grid.

Method
------

``flow/power/ir_flat.py`` reads the top's final layout and the slice's, and checks that the top's slice abstract has the slice layout's outline and the same VDD and VSS pin shapes.
Each of the eight slice blocks is replaced by the slice's 106,552 cells, fill and taps included, and its VDD and VSS wiring (M1 rails to the M6 straps, with every via), moved to the block's place and orientation.
Slices 4 to 7 are mirrored about the x axis; every via of the slice is symmetric about both axes, which the script checks, so a via keeps its shape and only its origin moves.
Each copied cell's box is checked against the slice cell's box carried through the block's transform.
The block instances are then removed, and the top's V6 vias land on the copied M6 straps.

``flow/power/ir_flat.tcl`` charges every instance with the power that its own level's solution gave it with every clock gate open.
``flow/power/ir_open.tcl`` now writes that power per instance (``instance_power.csv``) and checks that the instances add up to the level's power within 0.1%.
No timing library is read in the one-grid run, so no instance draws current beyond those lines.
The layer resistances and the 17 bump feeds per net are those of the two levels' runs, now in ``flow/power/layer_ohms.tcl`` and ``flow/power/feed_points.tcl``, which both solvers source.
``flow/power/open_drop.py`` holds the worst one-grid drop at 1.25 times to 3% on each rail, beside the figure it already held.

Run
---

Layouts of commits a3f5c53 (slice) and 888feae (top), from their whole sign-off runs (``build/signoff/vrf_slice`` and ``build/signoff/vrf_top``); scripts of commit 9e3771a; ``make power-gates-open`` with four threads, then ``make -o ir-top-open -o ir-slice-open ir-flat-open`` after a fix to the one-grid script.
The one-grid run took 23 minutes and 7.2 GB for 1,889,605 supply terminals per net.
The two levels' solutions gave the same voltage files as before the scripts were split (the top's VDD file is byte for byte the same).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power charged
     - 115.311 mW: the top's cells 14.380 mW and eight slices of 12.616 mW
   * - power in the solution
     - 115.0 mW on each rail, as the solver prints it to three figures
   * - worst drop, VDD
     - 9.28 mV at the all-gates-open power, 1.657% at 1.25 times, in ``u_slice_4`` at a register file clock gate
   * - worst drop, VSS
     - 10.60 mV, 1.890% at 1.25 times, in ``u_slice_6`` at a register file clock gate
   * - sum of the two levels' solutions
     - 2.021% on VDD (``u_slice_4``) and 2.040% on VSS (``u_slice_6``), as before

Worst point of each part at 1.25 times the all-gates-open power, from ``build/power/drop.log``:

.. code-block:: text

   net   part         worst %  at
   VDD   top cells     1.6241  clkbuf_leaf_14__02913_ (6.426, 215.730)
   VDD   u_slice_0     1.5427  u_slice_0/clkbuf_leaf_20_clk (51.192, 52.110)
   VDD   u_slice_4     1.6571  u_slice_4/u_regfile.g_entry\[52\].u_gate.u_icg (49.410, 177.390)
   VDD   u_slice_7     1.6200  u_slice_7/clkbuf_leaf_22_clk (299.700, 177.390)
   VDD: one grid 1.6571%, limit 3.0%
   VSS   top cells     1.5245  clkbuf_2_1_0_clock_tap_2_net (213.894, 116.640)
   VSS   u_slice_5     1.8512  u_slice_5/u_regfile.g_entry\[55\].u_gate.u_icg (132.030, 177.660)
   VSS   u_slice_6     1.8902  u_slice_6/u_regfile.g_entry\[55\].u_gate.u_icg (215.838, 177.660)
   VSS: one grid 1.8902%, limit 3.0%
   PASS drop at 1.25 times the power with every clock gate open: 2.0398% on the worst rail, limit 3.0%

Reading
-------

The one-grid drop is below the sum of the two solutions on both rails, by 0.36 points on VDD and 0.15 on VSS.
The sum adds the slice's worst point to the top's drop at the slice's pins wherever the two occur, and the one grid finds them apart.
The worst points are the same kind of cell in the same place of every slice: the register file's clock gates and leaf buffers near the middle of the slice's west half, where the slice's own solution also puts its worst point.
Slice 4's point sits at the same spot as slice 0's once the mirror is undone (38.07 um from the slice's lower edge before mirroring), as expected.
So the spread of the top's drop over a slice's area does not raise the figure on these layouts, and the held figure stays the larger sum, 2.04%.

The check holds both figures, so neither can pass alone.
The one grid is still a static solution at one activity per instance; the solver is the one whose per-level results match sign-off's within 1% (record Slice core between placement and routing).

Fault cases
-----------

``make check-power-faults`` gained four cases, each of which fails with its own message: a cell inside a slice 70 mV off its rail in a copy of the one-grid voltage file (``FAIL drop at``), a per-level solution given as the one grid, a missing one-grid voltage file, and a missing slice power file given to the one-grid script.
All of the checks' cases, old and new, failed as they should on these layouts.
