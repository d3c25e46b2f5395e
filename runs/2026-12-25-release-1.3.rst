Release 1.3
===========

Release 1.3 removes the hold cells that no path needs, at their causes, on release 1.2's function, RTL, ports, pipeline, latencies, outlines and locked limits.
Every change below comes from the record Hold trace of release 1.2.
Both levels were rebuilt to the constraints of grade 1300 and are signed off at both grades on one layout.

Changes
-------

.. list-table::
   :header-rows: 1

   * - lever
     - change
     - commit
   * - slice minimum budgets
     - The inputs that the top's registers drive take a minimum input delay of the earliest arrival over the eight placements at FF, counted from the early mean clock arrival at that slice's registers, less 15 ps, in both modes: ``rd?_en`` 40, ``rd?_addr`` 35, ``ex_`` 37, ``inj_`` 65, ``ld_`` 32, ``rst`` 42 and ``xbar_data`` 29 ps. ``scan_in``, ``scan_en`` and ``scan_mode`` keep 0 ps by a named entry. The slice's hold margin is 10 ps.
     - ff0459f
   * - hold repair aimed at its margin
     - The repair aims at its margin and no further, pads no end that meets it, and runs in two passes, the first 20 ps short of the margin.
     - e17019a, 5480c1f
   * - top margins by class
     - The inputs that the port budgets time end routed at 7 ps at every stage, instead of 15 ps on top of the stage's hold margin. Other classes keep 5 ps before routing and 3 ps routed.
     - c7afacb
   * - port-column clocking
     - none: the west port registers' nominal swing between SS and FF is 7.9 ps, under 16 ps
     - (record Hold trace of release 1.2)
   * - delay cells
     - none: tried on copies and not taken (record Hold buffers of the kit)
     - b7cf343

The stage stamps now carry the dont-use list (f813f78), which changes no layout.

Derivation of the margins
-------------------------

On release 1.2's routed netlist, sign-off read at most 2.6 ps and flat timing at most 1.7 ps less slack than the flow's routed figure, at any class of either level (record Hold trace of release 1.2).
Each margin adds the 5 ps that sign-off may read on either side of the flow.

.. list-table::
   :header-rows: 1

   * - level and class
     - routed aim
     - after the tree
     - on global routes
     - figures that set it
   * - slice, every class
     - 10 ps (no routed repair)
     - 10 ps
     - 10 ps
     - sign-off 2.6 ps below the flow, 5 ps spread, the global-route estimate 2.5 ps above the routed figure at the 95th percentile
   * - top, inputs timed by the port budgets
     - 7 ps
     - 7 ps
     - 7 ps
     - sign-off and flat timing 1.8 ps below the flow, 5 ps spread; the estimates read them 2.6 ps below to 7.1 ps above the routed figure, which the routed repair tops up
   * - top, other classes
     - 3 ps
     - 5 ps
     - 5 ps
     - sign-off 2.6 ps below the flow (release 1.2 kept +6.8 ps at sign-off with these)

Slice minimum budgets
---------------------

The figures are those of ``make slice-input-arrivals`` on release 1.2's flat netlists, from the early mean, less 15 ps, rounded down to whole picoseconds.
The early mean is what the slice's hold checks count from: an input's minimum delay is added to its reference register's early clock arrival.
Counted from the mean midway between early and late, the same arrivals lie about 20 ps lower, and the budgets would have been 9 to 46 ps; the first rebuild with those left 91 hold cells behind the inputs.
Flat timing at FF in both modes, over all eight slices at both periods, is the check that the budgets are true: its worst hold path is a top path at +4.4 ps, and the worst path from the top's registers into a slice is ``u_xbar.gen_slice[5].result[22]`` to ``u_slice_5/xbar_t[22]`` at +21.5 ps in both modes (``make flat-endpoints``, 241 such endpoints under 60 ps).

Derived again on release 1.3's layouts (``make slice-input-arrivals``), the earliest arrivals from the early mean are 41.0 (``rd?_en``), 38.3 (``rd?_addr*``), 44.8 (``ex_*``), 58.0 (``inj_*``), 34.2 (``ld_*``), 60.0 (``rst``) and 36.6 ps (``xbar_data*``): 7.7 to 22.8 ps earlier than on release 1.2 for every group but ``rst``, which is 2.8 ps later.
Less 15 ps, six groups fall short of the budgets in use, by 7.2 (``ex_*``) to 22.0 ps (``inj_*``), and only ``rst`` keeps 3.0 ps, so the rule's 15 ps is not kept on the rebuilt top.
Against the budgets themselves the arrivals lie from 7.0 ps below (``inj_*``) to 18.0 ps above (``rst``).
The budgets were not lowered: flat timing, which sees what the rule stands for, meets every path from the top's registers into a slice by +21.5 ps or more (``xbar_data`` +21.5, ``ld_*`` +24.7, ``rd?_addr`` +36.5, ``ex_*`` +38.7, ``rst`` +54.5 ps, ``inj_*`` over 60 ps), and the top's sign-off meets the slice views' hold arcs.
Lowering them would put padding back behind the inputs and change the slice, and with it the top's layout, once more.

Both hold-cell targets of the slice are met: 67 cells a slice (release 1.2: 369), none behind the inputs that the top's registers drive (232), and 4 behind ``scan_in``, whose minimum stays at 0 ps.
The other 63 are scan hops, which the 10 ps margin pads.

Judged builds
-------------

Every build below is routed and filled at grade 1300, traced with ``make hold-sources-top`` and timed with the flow's reports; the last columns come from ``signoff run --only slack`` on the build at grade 1300.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - top hold cells
     - west ports
     - ``ld_data`` setup
     - ``ld_valid`` setup
   * - release 1.2
     -
     - 2,619
     - 2,099
     - +15.8 ps
     - +38.8 ps
   * - 1
     - slice budgets and margin, top margins by class, repair aimed at its margin in one pass (aim 14 ps after the tree)
     - 1,933
     - 1,789
     - not run
     - not run
   * - 2, released
     - repair in two passes, aim 7 ps after the tree
     - 1,148
     - 962
     - +74.0 ps
     - +32.6 ps
   * - 3
     - as 2, with the kit's DC clock gates barred
     - 1,193
     - 999
     - +74.0 ps
     - +21.7 ps
   * - 4
     - as 3, with the load lanes' gate kept at the builder's level
     - 1,625
     - 1,421
     - +69.9 ps
     - +46.8 ps

In build 1 the repair after the tree still ended every west port chain 8.9 to 54.9 ps above its aim (median 16.1 ps), although it was told to aim at the margin and no further.
It counts a chain's buffers before they are placed and wired.
On build 1's tree, two passes with the same margins inserted 1,644 cells against 1,915, and their chains ended about 6 ps above the aim.
Build 2 (release 1.3) uses two passes and aims the stages before routing at the routed figure.

The clock tree step moves each west port gate one level up where its registers stay within 30 ps of the mean at SS, a step that release 1.0 added.
In release 1.2 all three gates stayed; in the rebuilt top all three moved, so the west port registers now sit 0.3 ps before the reference of the port budgets at FF, against 11.6 ps after it in release 1.2.
That move accounts for 11.9 ps of the west ports' shortfall, which fell from 38.9 to 25.7 ps, and for about one buffer in each of their chains.
The rest of the fall from 2,099 to 962 cells comes from the margin (20 to 7 ps) and the chains that end on their aim (25.1 to 11.8 ps above it).

.. list-table:: the west ports' shortfall at FF, release 1.2 and release 1.3 (ps, mean over chains)
   :header-rows: 1

   * - release
     - nominal skew
     - derate
     - uncertainty
     - library hold
     - data
     - shortfall
     - aim
     - chain
     - above the aim
   * - 1.2
     - 11.6
     - 26.8
     - 8.0
     - 6.0
     - 13.5
     - 38.9
     - 20.0
     - 84.0
     - 25.1
   * - 1.3
     - -0.3
     - 25.8
     - 8.0
     - 5.9
     - 13.7
     - 25.7
     - 7.0
     - 44.5
     - 11.8

Load lane setup
---------------

The ``ld_data`` inputs, the top's worst class at sign-off of release 1.2, gain 58.2 ps at grade 1300 (+15.8 to +74.0 ps), with 2.7 hold cells on each lane where there were 6.4.
The ``ld_`` class as a whole does not reach +60 ps: ``ld_valid`` drives the enable of the load lanes' clock gate ``u_decode.u_gate_a_ld`` through the input buffer and one gate, against a port budget of half the period, and that gating check kept +32.6 ps.
In release 1.2 the same check kept +38.8 ps with the gate at the builder's level, and the gate's move up costs it about one tree level.

Two further builds tried to lift it.
Barring the DC clock gates, whose enable setup is about 30 ps longer at SS than that of the plain gates of the same flavour (``ICGx8DC`` against ``ICGx5``), gave build 3, in which the tree builder put the gate one level higher and the check fell to +21.7 ps.
Keeping the gate at the builder's level as well gave build 4, +46.8 ps, and put 459 more hold cells on the west ports (1,421, over the target of 1,200), because the load lanes' registers then hang one level lower.
The gate's level sets both the enable's time and the lanes' hold, so with the port budget of half the period no build met both targets.
Release 1.3 keeps build 2, which meets every hold-cell target, and leaves the ``ld_`` setup target open at +32.6 ps on ``ld_valid``.
``signoff/pending`` cannot carry it: the sign-off command takes only rows that name one of its checks, and its timing figures do not go by port.

Timing of the released layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - reading
     - grade 1300
     - grade 1200
   * - slice, flow at SS and FF
     - setup +36.1 ps, hold +12.5 ps
     - (layout built to grade 1300)
   * - top, flow at SS and FF
     - setup +21.8 ps, hold +4.4 ps
     - (layout built to grade 1300)
   * - flat timing across both levels
     - setup +21.8 ps, hold +4.4 ps
     - setup +57.0 ps, hold +4.4 ps

Release run
-----------

``make signoff`` without ``SIGNOFF_GRADES``, both grades on one build, ran in a clean clone of commit 2853298 beside the main checkout, where the sign-off command compares the lock, with an empty HOME (2026-12-26, 01:24 to 03:00 UTC).
Every step passed, 16 of 16, in 96 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - build-slice
     - pass
     - 100 s
   * - signoff-slice-1300 (beside the next three)
     - SIGNOFF PASS, 29 passed, release mode, lock and record included
     - 1,644 s
   * - signoff-slice-1200 (beside)
     - SIGNOFF PASS, 29 passed
     - 1,646 s
   * - slice-tree
     - pass: 241, 239 and 246 buffers, 2.93%
     - 65 s
   * - build-top
     - pass
     - 331 s
   * - signoff-top-1300 (beside the next five)
     - SIGNOFF PASS, 31 passed
     - 1,864 s
   * - floorplan-final
     - pass: utilization 50.9%, channels 8.208 um, SLVT 1.4% and 5.7%, chains 978 and 978
     - 62 s
   * - flat-timing
     - pass: grade 1300 setup +21.8 ps, hold +4.4 ps; grade 1200 setup +57.0 ps, hold +4.4 ps
     - 81 s
   * - views
     - pass: views rebuilt, checked, their faults caught, models against flat timing under both grades' constraints
     - 448 s
   * - handoff
     - pass
     - 2 s
   * - scan-and-reset
     - pass
     - 54 s
   * - signoff-top-1200 (beside the next four)
     - SIGNOFF PASS, 31 passed
     - 1,996 s
   * - power-gates-open
     - pass: drop at 1.25 times the all-gates-open power, 1.757% VDD and 1.687% VSS summed, 1.473% and 1.695% as one grid (limit 3%)
     - 1,894 s
   * - power-faults
     - pass
     - 247 s
   * - power-breakdown
     - pass
     - 381 s
   * - power-breakdown-faults
     - pass
     - 10 s

The drop solves and the power breakdown ran beside the top's sign-off of grade 1200 (memory peaked at 25.6 GB), which shortened the run against release 1.2's two runs of 63.9 and 101.3 minutes.
Both levels' filled DEFs and the slice's Liberty views are byte for byte those of the working tree.

.. list-table:: sign-off figures of the release run (release 1.2 in brackets)
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power at the workload, TT
     - other
   * - ``vrf_slice_1300``
     - +50.3 ps [+65.6]
     - +9.6 ps [+13.0]
     - 3.233 mW [3.306]
     - drop 0.170% [0.178%], 14,768 cells [15,067]
   * - ``vrf_slice``
     - +114.4 ps [+129.7]
     - +9.6 ps [+13.0]
     - 2.983 mW [3.050]
     - drop 0.157% [0.165%]
   * - ``vrf_top_1300``
     - +25.1 ps [+15.8]
     - +4.7 ps [+6.8]
     - block 39.624 mW [40.375], own cells 13.758 mW [13.930]
     - port registers 29.9 ps from their mean at SS, 17.8 ps at FF (limit 38.5) [16.3], drop 0.692% [0.736%], 20,605 cells [22,189]
   * - ``vrf_top``
     - +64.3 ps [+47.5]
     - +4.7 ps [+6.8]
     - block 36.560 mW [37.257], own cells 12.699 mW [12.861]
     -

The power breakdown of the grade-1300 runs gives the top's 1,148 hold cells 0.518 mW, 3.8% of its own cells' power, against 0.997 mW and 7.2% for release 1.2's 2,619, and each slice's 67 cells 0.009 mW against 0.084 mW.
The top's worst hold path at sign-off is a scan hop between two register bank registers (``u_regbank.inj_sa_mask[1]`` to ``inj_wb_mask[3]``), which the routed repair holds to its margin of 3 ps.
The port registers lie further from their mean than in release 1.2 (29.9 against 16.3 ps at SS), because the tree step moved all three west port gates one level up; they stay inside the 38.5 ps limit.
