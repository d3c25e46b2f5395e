Top sign-off runs
=================

These are the whole sign-off runs of ``vrf_top`` (``signoff run signoff/vrf_top.toml -j 8 --record``) on the routed and filled top and the merged stream with the slices' own layouts.
Each ran alone on the machine, after the slice's own whole run.

First run
---------

The first run judged the layout whose port registers had lost their regions (see the record of the top's scan and placement).

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    8 of 9 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.1889 % (at most 1.1), 8.32 mV at clkbuf_3_3__f__02913_ (89.64, 213.3)
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL vrf_top (not signed off): 25 passed; failed: structure, crossings, ir, levels

Structure failed on the lockup latch of chain 17 and on the 23 unread inputs, and crossings on an entry for ``scan_en``, all three in the configuration's lists, which were completed before the second run.
Levels failed because the slice's own run had failed at that time.
Timing, clocks, routing, DRC and LVS passed.

Second run
----------

The second run judged the layout with the port regions mended.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.2741 % (at most 1.1), 8.92 mV at clkbuf_leaf_8__02913_ (13.878, 215.73)
   SIGNOFF FAIL vrf_top (not signed off): 28 passed; failed: ir

The worst point now lies at the north end of the west port column, where the 128 north load lane registers and the leaves of their gated clock stand.
The nearest VDD bumps are 51 um south and 61 um east of it, because the corner's own bump is VSS.
Sign-off prices M7, M8 and M9 at about 0.4 ohm a square, so a 1.6 um M8 strap 50 um long is some 12 ohm, and the current into that corner crosses the upper mesh for 50 um or more.
The flow's own drop estimate, which sized the grid (see the record of the top's grid sizing), takes 0.01 for M8 and M9 and so saw almost none of this.

M8 cannot carry more: its straps are at the layer's widest (2.0 um allowed, 1.6 um used, with 1.0 um spacing for wide metal) and the pitch gives no more cover at 2.0 um.
M7 allows no strap wider than 0.544 um, so its pitch was halved from 5.4 to 2.7 um, which doubles the vertical conductance of the mesh over the whole die.
M7 signal wiring over the slices is light (10,876 um after the change), and the router again left no violation.

Third run
---------

The third run judged the layout with M7 straps at 2.7 um.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.1651 % (at most 1.1), 8.16 mV at clkbuf_leaf_10__02913_ (14.364, 215.73)

The drop fell by 0.76 mV only, so the upper mesh was not its main part.
The drop inside the west column, taken from the check's own voltages of every cell, climbs from 2.6 mV beside the VDD bump's row (y 150 to 170 um) to 5.8 mV at 200 um and 8.2 mV in the strip corner (x 10 to 15 um, y 210 to 220 um), against 5.8 to 6.5 mV next to it.
The load lane registers of the north bytes and the leaf buffers of their gated clock fill that corner, and the column's own grid (M5 straps 0.12 um wide) carries their current up from the bumps 50 um away.
The port regions therefore stop at the slice rows now, and leave the four corners of the outer strips to the lanes' wiring.

Fourth run
----------

The fourth run judged the layout with the port bands clear of the strip corners.

.. code-block:: text

   pass drop/VDD: 1.0987 % (at most 1.1), 7.69 mV at u_store_path.gen_slice[5].u_gate_store.u_icg (344.304, 214.65)
   pass drop/VSS: 0.83057 % (at most 1.1), 5.81 mV at clkbuf_leaf_10__02913_ (3.564, 214.38)
   fail pending/drop/VDD: nothing fails under the pending row vrf_top:ir:drop/VDD: remove the row
   SIGNOFF FAIL vrf_top (not signed off): 28 passed; failed: ir

Both drops now pass, VDD by 0.0013 points, and the only failure is a pending row for the VDD drop that was written while the third run's figure stood.
That row has been removed, and no whole run was made after its removal.
The worst VDD point moved to the north-east strip corner, where the store clock gate of slice 5 stands outside the port regions, so the margin is thin and a change of the placement can lose it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
     - fourth run
   * - VDD drop (%)
     - pass
     - 1.2741
     - 1.1651
     - 1.0987
   * - VSS drop (%)
     - 1.1889
     - pass
     - pass
     - 0.8306
   * - setup slack, worst mode and corner (ps)
     - 6.0
     - 16.0
     -
     - 17.7
   * - hold slack, worst mode and corner (ps)
     - 11.0
     - 7.3
     -
     - 6.1
   * - port register skew (ps)
     - 14.7
     - 12.8
     -
     - 12.4
   * - failed checks
     - structure, crossings, ir, levels
     - ir
     - ir
     - ir (stale pending row)

Not checked
-----------

The third run's timing figures were not copied out before the fourth run emptied its folder, so they are left blank.
The drop here is at the workload's power, and the scaled drop at 1.25 times the all-gates-open power is a project figure of its own, listed in ``signoff/pending``.

Fifth run
---------

The fifth run judged the same layout as the fourth, with the stale pending row removed.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: power_mw=52.977 setup_slack_ns=0.017716 hold_slack_ns=0.006145
   SIGNOFF PASS vrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels now pass the sign-off command.
The design is still not signed off, because the project's own checks of the drop at 1.25 times the all-gates-open power and of flat timing across the levels in shift mode fail (see signoff/pending).
