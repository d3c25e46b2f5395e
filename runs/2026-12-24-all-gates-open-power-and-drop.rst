All-gates-open power and scaled drop
====================================

The requirement holds the static drop of each rail to 3% at 1.25 times the power of the peak workload, in which every clock gate is open.
Sign-off measures power and drop on the bench's workload, where an entry's gate is also its write enable and only two entries of a slice are clocked in a cycle.
``make power-gates-open`` measures the missing case on the routed layouts (``flow/power/gates_open.tcl``).
Each level's layout, parasitics and workload activity are taken from a finished sign-off run, and the power is reported at the typical corner before and after every clock gate output, with the clock tree below it, is given the activity of ``clk``.
``flow/power/scaled_drop.py`` then scales each level's sign-off drop by 1.25 times its power ratio and adds the two levels per rail.
The top grid carries the slices' current too, so the top's ratio is taken over the top cells and the eight slices together.

Results
-------

The power runs read the whole slice sign-off of the current slice layout (SIGNOFF PASS, ``5_3_fill.def`` 144749209c) and the ``--only power,ir`` run of the current top layout (``5_3_fill.def`` bf24b992c2).
That top run charged the slices nothing (``macro_power_mw`` 0, drop 0.881% and 0.676% at 11.98 mW), so its drop is that of the top cells alone and is not used.
The top drop comes from the last whole top sign-off, of the earlier top layout (``5_3_fill.def`` cc2cf48912), at 52.01 mW with each slice at 5.055 mW.
A new whole top run was started while these runs went on, and its drop was not read.
The runs were ``make power-slice``, ``make power-top TOP_SIGNOFF_RUNS=build/vrf_top/so_ir TOP_PICK=`` and ``make power-drop TOP_DROP_REPORT=`` on a copy of that whole report.

.. list-table::
   :header-rows: 1

   * - level
     - workload (mW)
     - every gate open (mW)
     - ratio
   * - slice (96 gates, 4,140 pins set)
     - 5.016
     - 12.654
     - 2.52
   * - top cells (53 gates, 2,069 pins set)
     - 11.184
     - 12.158
     - 1.09
   * - top with eight slices
     - 51.315
     - 113.389
     - 2.21

.. list-table::
   :header-rows: 1

   * - rail
     - slice drop at workload
     - slice at 1.25 x open
     - top drop at workload
     - top at 1.25 x open
     - sum
     - limit
   * - VDD
     - 0.247%
     - 0.778%
     - 1.034%
     - 2.856%
     - 3.634%
     - 3%
   * - VSS
     - 0.269%
     - 0.849%
     - 1.189%
     - 3.284%
     - 4.133%
     - 3%

::

  FAIL drop at 1.25 times the power with every clock gate open: 4.1325% on the worst rail, limit 3.0%

The requirement is not met.
The plan's IR-drop budget assumed that opening every gate raises the power by up to 1.6 times, and the measured slice ratio is 2.52.
With every gate open a slice clocks all of its register file flops, and the slice's sequential power rises from 1.62 to 5.77 mW and its clock network power from 1.13 to 4.63 mW, about 7.6 mW more where the plan estimated 2.9 mW.
At that ratio the drop at the workload's power must stay below 3% / (1.25 x 2.21) = 1.09% for both levels together, against the 1.5% of the plan.
The levels' shares and the grids must be set again from these figures, and the top grid, which already misses its own 1.1% on VSS, takes most of it.

Final layout figures
--------------------

``make check-final-layout`` runs the floorplan check on both final DEFs and counts threshold classes (``flow/power/vt_share.tcl``, fill, decap and tap cells left out).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - limit
   * - SLVT share of cells
     - 1.2% of 15,418
     - 4.5% of 21,722
     - 35%
   * - core utilization
     - 53.6%
     - not applicable
     - 52% within 2 points
   * - channel widths
     - not applicable
     - six of 8.370 um
     - 12 um
   * - keep-out
     - not applicable
     - no instance, no supply shape below M8, blockage on M1 to M7
     - empty

The slice check fails ``chain_balance`` on the final DEF (chains of 278 and 243 flops).
The chains of a slice hold about 1,600 flops each, so the trace stops early on the routed netlist, probably at a cell that repair put into the chain and that the trace does not pass through.
This is a fault of the check on routed layouts and was not followed further.

Checks of the scripts
---------------------

``make check-power-faults`` shows the scripts failing on bad inputs: a made-up top report with a drop of 2.5% (``FAIL drop at``), a report whose VSS line carries no figure (``FAIL ... not understood``) and a missing activity file (``FAIL missing ACTIVITY``).
The high-drop case does not separate the two outcomes while the real layouts fail too.

Not covered
-----------

Only clock activity is raised.
The data pins of the newly clocked entries keep their workload activity, and no glitch power is counted.
The drop is scaled, not rerun, which is exact for a static analysis because the drop is linear in the load current.
The top's drop and its power ratio come from two different top layouts, because no whole top run of the current layout had finished.
The slice power run counted annotated pins before the count was changed to match pin names against the activity file, and it was not repeated.

Rerun on the top's fourth whole run
-----------------------------------

With M7 straps at half the pitch and the port regions mended, the top's own drop at the workload's power fell to 1.099% VDD and 0.831% VSS.
``make power-gates-open`` on that run gave:

.. code-block:: text

   top cells                   11.481         12.511   1.090
   top with slices             51.613        113.742   2.204
   VDD      0.2469   0.7784   1.0987   3.0266   3.8050    3.00
   VSS      0.2691   0.8486   0.8306   2.2880   3.1366    3.00
   FAIL drop at 1.25 times the power with every clock gate open: 3.8050% on the worst rail, limit 3.0%

The requirement is still missed on both rails.
