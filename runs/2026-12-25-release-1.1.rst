Release 1.1
===========

Release 1.1 is commit fe5cd76, and release 1.0 is commit 25f2b59.
A clean clone of fe5cd76, with an empty HOME, ran ``make signoff`` (``tests/signoff.sh``) on 15 cores, from 08:24 to 10:27 UTC, 122.7 minutes in all.
It rebuilt both levels from their RTL to GDS, built the hand-off views, ran the sign-off command on each level in release mode, and ran every check of the project's own.
Both levels gave SIGNOFF PASS, and every one of the 13 steps passed.
Continuous integration ran on the same layouts' sources beside the run's drop solves (``.ci/run`` in a clean clone of 78382d4, whose changes after fe5cd76 are documents only): 12 of 12 steps passed in 14.6 minutes.

The release changes three things, each with its own run record.
Each register file entry forms its D input from its own hits, so idle entries hold their data pins still (run record Power at the workload).
The register file is placed in rows of one entry with each gate driving its row through two buffers, and the tree stops at the gates (run record Register file placement and the slice clock tree).
The hand-off models bound flat timing, and ``shift`` models were added (run record Bounded timing models).
Along the way the slice's sign-off found two faults of the new placement, which were fixed before the release: the half and spine buffers shared their names with their nets, which broke the netlist reader, and one entry gate's test enable sat on the ``scan_en`` port net with no buffer.
The top's global-route repair took 6,226 buffers to lift four ends that already met to its margin, and it now sizes for setup without buffering (commit 3b0ac9a).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
     - result
     - seconds
   * - ``build-slice``
     - slice synthesis to GDS, the views that the top reads, the slice's hand-off views
     - pass
     - 108
   * - ``build-top``
     - top synthesis to GDS with the slices merged, the top's hand-off views (beside the slice's sign-off)
     - pass
     - 418
   * - ``signoff-slice``
     - ``signoff run signoff/vrf_slice.toml --release``
     - SIGNOFF PASS, 29 passed, the record and the rebuilt views included
     - 1,661
   * - ``signoff-top``
     - ``signoff run signoff/vrf_top.toml --release``
     - SIGNOFF PASS, 31 passed, the record, the rebuilt views and the slice's level included
     - 2,612
   * - ``floorplan-final``
     - floorplan, scan and SLVT checks of both final layouts
     - pass
     - 94
   * - ``flat-timing``
     - both levels' routed netlists and parasitics, both modes, SS and FF
     - pass
     - 77
   * - ``views``
     - ``make views check-views check-views-fault views-compare views-compare-fault``, the LEF read-back and its fault cases included
     - pass
     - 513
   * - ``handoff``
     - bump assignment against the sign-off sources, and its fault cases
     - pass
     - 2
   * - ``scan-and-reset``
     - ``make verify``: scan shift through all 18 chains, four-state reset on RTL and netlists with every synchronizer probed, every bench run in four states, and their fault cases
     - pass
     - 75
   * - ``power-gates-open``
     - drop of both levels at 1.25 times the all-gates-open power, summed and as one grid
     - pass, 1.63% on the worst rail
     - 2,640
   * - ``power-faults``
     - the drop check's fault cases
     - pass
     - 328
   * - ``power-breakdown``
     - power of both sign-off runs by traced net groups, and the write path's slacks (beside the two steps above)
     - pass, slice 3.113 mW and block 38.082 mW in their groups
     - 550
   * - ``power-breakdown-faults``
     - the breakdown's fault cases
     - pass
     - 13

The steps from ``floorplan-final`` to ``scan-and-reset`` ran beside the top's sign-off.

Figures
-------

Release 1.0's figures (run record Release 1.0) stand in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, ``func``
     - +65.7 ps [+51.3]
     - +31.0 ps [+27.7]
   * - hold at FF, both modes
     - +13.1 ps [+13.0]
     - +6.6 ps [+8.5]
   * - port registers from the mean at SS (limit 41.7 ps)
     - 6.0 ps [6.3]
     - 28.3 ps [33.4]
   * - power at the workload, TT (targets 3.65 mW, block 42.6 mW)
     - 3.113 mW [4.379]
     - 38.082 mW [48.382], of it 13.175 mW in the top's own cells [13.346] (target 13.35 mW)
   * - power with every clock gate open (must be below release 1.0's)
     - 10.805 mW [12.616]
     - 100.599 mW [115.313], of it 14.161 mW in the top's own cells [14.381]
   * - drop at the workload, VDD and VSS (shares 0.4% and 1.1%)
     - 0.125%, 0.151% [0.166%, 0.195%]
     - 0.690%, 0.506% [0.763%, 0.628%]
   * - drop at 1.25 times the all-gates-open power, sum and one grid (limit 3%)
     -
     - 1.63% VDD, 1.59% VSS [2.02%, 2.04%]; 1.42%, 1.56% [1.65%, 1.89%]
   * - routed cells, taps and fill aside
     - 15,281 [15,465]
     - 21,975 [21,736], 2,612 hold cells of them [2,299]
   * - clock tree buffers
     - 249 [274], and 240 and 247 on cores of 72.90 and 73.98 um
     -
   * - die area (goals 5,780 and 82,000 um²)
     - 5,715.4 um² [same]
     - 81,112.2 um² [same]
   * - SLVT share
     - 2.8% [1.7%]
     - 6.7% [5.5%]
   * - utilization, placed and routed
     - 50.8%, 51.7% [50.2%, 52.6%]
     -

Flat timing across both levels reads +30.0 ps of setup at SS [+28.2] and +7.3 ps of hold at FF [+8.5] in both modes.
Every arc of both levels' models bounds flat timing at nine points of its tables in ``func`` at SS, TT and FF and in ``shift`` at SS and FF, where release 1.0's late arcs were up to 62.6 ps optimistic (integration notes, section Model against flat timing).
Both LEF abstracts were read back by the router, which reached all 251 and 713 signal pins.
The scan shift moved data through all 18 chains, 1,824 flops in each slice chain and 978 in each top chain.
The register file's write path keeps +91.6 ps at SS to the D pins and +89.7 ps to the gate enables [+95.8 and +104.1] (run record Power at the workload).

The sign-off figures equal those recorded in ``runs/signoff.csv``, within the command's tolerance.
Both filled layouts (``5_3_fill.def``) and the committed views are the same as those built in the working tree before the run, apart from the line that names the generating tool.

Lines of the two sign-off runs, the slice first and then the top:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 535 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  power        3 of 3 items passed, 1602 s
   PASS  ir           2 of 2 items passed, 1654 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  rebuilt      6 of 6 items passed, 9 s
   PASS  slack        36 of 36 items passed, 938 s
   PASS  power        4 of 4 items passed, 1053 s
   PASS  clocks       16 of 16 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 2595 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vrf_top: 31 passed; not applicable: frozen, antenna, faults

Not checked
-----------

* The ``shift`` models and the LEF were not read into a chip-level run.
* The top's hold cells rose by 313, on the west port inputs, where the tree step kept the load gate at its level (run record Hold cells of the top).
