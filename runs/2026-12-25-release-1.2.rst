Release 1.2
===========

Release 1.2 adds speed grade 1300 (769.2 ps) on one layout of each level, signed off at both grades.
Release 1.2 is commit b279458, released by two runs of ``make signoff`` from clean clones of it, one grade a run (section Release runs).
Its layouts are those of commit 976f0bc, built to grade 1300. The slice was built by the flow of commit 8278c8e, which 976f0bc does not change, and the top's stages from the tree on in a scratch checkout with 976f0bc's tree setting given on the make command line. In the working tree at 976f0bc, ``make gds-top`` then found every stage up to date, since each stage's stamp holds the content of its inputs. All four sign-off configurations were run on these layouts in the working tree.
Every change of the release names its reason in run record Release 1.1 at 769.2 ps.

Release runs
------------

Each grade was released by its own run of ``make signoff`` (``tests/signoff.sh``) with ``SIGNOFF_GRADES`` set to that grade, in a clean clone of commit b279458 with an empty HOME, on 15 cores.
Each run rebuilt both levels from their RTL to GDS, built the hand-off views, ran the sign-off command on both levels of its grade in release mode, and ran every check of the project's own.
The runs followed each other, so that only one top sign-off was ever active.
The grades were run one a run because the working-tree runs had put one grade at about 2.2 hours. Measured here, the two runs took 165 minutes together, so one run of both grades (``make signoff`` without ``SIGNOFF_GRADES``, one build for all four configurations) would probably fit one session as well; it has not been run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
     - grade 1200: result
     - seconds
     - grade 1300: result
     - seconds
   * - ``build-slice``
     - slice synthesis to GDS, the views that the top reads, the slice's hand-off views
     - pass
     - 137
     - pass
     - 108
   * - ``signoff-slice-GRADE``
     - ``signoff run`` of the grade's slice configuration ``--release``, beside the next two steps
     - SIGNOFF PASS, 29 passed, the lock, the record and the rebuilt views included
     - 1,791
     - SIGNOFF PASS, 29 passed, the lock, the record and the rebuilt views included
     - 1,718
   * - ``slice-tree``
     - the slice's tree on cores of 72.90, 73.44 and 73.98 um, and its fault cases
     - pass, 241, 239 and 246 buffers, 2.93%
     - 73
     - pass, 241, 239 and 246 buffers, 2.93%
     - 71
   * - ``build-top``
     - top synthesis to GDS with the slices merged, the top's hand-off views
     - pass
     - 435
     - pass
     - 405
   * - ``signoff-top-GRADE``
     - ``signoff run`` of the grade's top configuration ``--release``, reading the slice run of the same grade
     - SIGNOFF PASS, 31 passed, the lock, the record, the rebuilt views and the slice's level included
     - 1,906
     - SIGNOFF PASS, 31 passed, the lock, the record, the rebuilt views and the slice's level included
     - 1,955
   * - ``floorplan-final``
     - floorplan, scan and SLVT checks of both final layouts (beside the top's sign-off)
     - pass
     - 64
     - pass
     - 70
   * - ``flat-timing``
     - both levels' routed netlists and parasitics at both grades, both modes, SS and FF
     - pass, +22.8 / +7.1 ps at grade 1300, +54.5 / +7.1 ps at grade 1200
     - 94
     - pass, the same figures
     - 90
   * - ``views``
     - ``make views check-views check-views-fault views-compare views-compare-fault views-compare-1200``
     - pass
     - 477
     - pass
     - 445
   * - ``handoff``
     - bump assignment against the sign-off sources, and its fault cases
     - pass
     - 2
     - pass
     - 3
   * - ``scan-and-reset``
     - ``make verify``: scan shift through all 18 chains, four-state reset on RTL and netlists, every bench run in four states, and their fault cases
     - pass
     - 56
     - pass
     - 52
   * - ``power-gates-open``
     - drop of both levels at 1.25 times the all-gates-open power at 1.3 GHz, summed and as one grid (grade 1300 only)
     - not run
     -
     - pass, 1.777% on the worst rail summed, 1.694% as one grid, at 108.074 mW
     - 2,029
   * - ``power-faults``
     - the drop check's fault cases
     - not run
     -
     - pass
     - 259
   * - ``power-breakdown``
     - power of both sign-off runs of grade 1300 by traced net groups, and the write path's slacks (beside the two steps above)
     - not run
     -
     - pass, slice 3.306 mW, block 40.375 mW and the top's own cells 13.930 mW in their groups
     - 365
   * - ``power-breakdown-faults``
     - the breakdown's fault cases
     - not run
     -
     - pass
     - 11
   * - whole run
     -
     - 10 of 10 passed, 18:10 to 19:14 UTC
     - 3,835
     - 14 of 14 passed, 19:15 to 20:56 UTC
     - 6,080

Each run's filled layouts (``5_3_fill.def`` of both levels) are byte for byte those built in the working tree, and its ``make views`` left the committed views unchanged.
Every figure and item of each run's sign-off reports equals that of the working tree's run of the same configuration (section Sign-off in the working tree), apart from the simulator's run time, the folders that the items name, and the record item, which the release runs compare against the record and the working tree's ``--record`` runs wrote instead.
Each top run counted its slices at the power of the slice run of its own grade (``each vrf_slice counts with the 3.05 mW of its own run`` at grade 1200, ``3.306 mW`` at grade 1300).

A first run of grade 1300 from a clean clone of b279458 (16:53 to 18:41 UTC, 14 of 14 steps passed in 108 minutes) is not counted: its clone stood in a folder where the sign-off command found no locked limits to compare, so the lock item of both its sign-off runs read not applicable.
Its figures equal those of the counted run.

Lines of the four release sign-off runs, in the order grade 1200 slice and top, grade 1300 slice and top:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 742 s
   PASS  power        3 of 3 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 582 s
   PASS  power        4 of 4 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1895 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vrf_top: 31 passed; not applicable: frozen, antenna, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        30 of 30 items passed, 752 s
   PASS  power        3 of 3 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 1710 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vrf_slice_1300: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  power        4 of 4 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vrf_top_1300: 31 passed; not applicable: frozen, antenna, faults

Builds
------

Three builds of the top were made before the one that stands, each judged by flat timing at 769.2 ps and, once the top's own power was seen to bind, by the top's power at both grades.

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - top tree buffers
     - flat setup at 769.2 ps, worst class
     - top's own cells at 1.2 GHz
   * - first (commit 4bd4abb)
     - flow built to grade 1300: slice repaired to 20 ps, reset pins bounded from the pin
     - 177
     - +18.0 ps, ``ld_`` inputs (D +22.0, store read +34.7, slice +67.0)
     - 12.923 mW (``--only power``)
   * - second (commit 8278c8e)
     - the read select tree in the slice
     - 292
     - +20.4 ps, D (store read +22.4, ``ld_`` +26.6)
     - 14.022 mW (sign-off, over the target of 13.35)
   * - the same, leaf clusters of 20 sinks and 60 um
     - the top's tree only
     - 202
     - +4.4 ps, ``ld_`` inputs
     - 12.421 mW (``--only power``)
   * - final (commit 976f0bc), leaf clusters of 30 sinks and 80 um
     - the top's tree only
     - 187
     - +22.8 ps, ``ld_`` inputs (D +25.5, store read +28.7)
     - 12.861 mW (sign-off)

The second build's top met timing at both grades (sign-off at 769.2 ps: setup +19.8 ps, hold +7.4 ps, SIGNOFF PASS), but its own cells drew 14.022 mW at 1.2 GHz and 15.188 mW at 1.3 GHz, over both targets.
Its clock tree had 292 buffers against 177 in the first build, and the tree, the lane buffers and the crossbar's flops made up the difference (0.53, 0.25 and 0.18 mW at 1.2 GHz by instance).
The two builds differ only in the slice's Liberty view, from which the tree builder chose its leaves, so the builder's clusters were bounded.
With 40 sinks and 120 um it built 271 buffers, with 20 and 60 202 buffers and a top whose ``ld_`` inputs kept only 4.4 ps in flat timing, and with 30 and 80 187 buffers and the most balanced margins, which stand.

Sign-off in the working tree
----------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
   * - ``vrf_slice_1300``
     - whole, ``--record``
     - SIGNOFF PASS, 28 passed
     - +65.6 ps
     - +13.0 ps
     - 3.306 mW
   * - ``vrf_slice``
     - whole, ``--record``
     - SIGNOFF PASS, 28 passed
     - +129.7 ps
     - +13.0 ps
     - 3.050 mW
   * - ``vrf_top_1300``, reading the slice run ``build/signoff/vrf_slice_1300``
     - whole, ``--record``
     - SIGNOFF PASS, 30 passed
     - +15.8 ps
     - +6.8 ps
     - 40.375 mW, the top's own cells 13.930 mW
   * - ``vrf_top``, reading the slice run ``build/signoff/vrf_slice``
     - ``--record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,record``, then whole
     - all 9 passed, then SIGNOFF PASS, 31 passed, the record included
     - +47.5 ps
     - +6.8 ps
     - 37.257 mW, the top's own cells 12.861 mW

Each top run counted its slices at the power of the slice run of its own grade (``each vrf_slice counts with the 3.306 mW of its own run`` and ``3.05 mW``), through the ``report`` of the configuration's ``[[macro]]``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, grade 1300 (``make flat-top``)
     - setup +22.8 ps at SS, hold +7.1 ps at FF, both modes
   * - flat timing, grade 1200
     - setup +54.5 ps at SS, hold +7.1 ps at FF, both modes
   * - floorplan and threshold share of the final layouts (``make check-final-layout``)
     - slice 51.3% routed, channels 8.208 um, chains 1,824/1,824 and 978/978, SLVT 2.5% and 8.7%
   * - views (``make views check-views views-compare views-compare-1200``)
     - every model arc bounds flat timing under the constraints of both grades, every LEF pin reached by the router
   * - slice tree on three cores (``make slice-tree-cores``)
     - 241, 239 and 246 buffers, 2.93%
   * - scan shift, reset simulations and four-state bench (``make verify``)
     - every run and every fault case as required
   * - bump assignment (``make check-bump-assignment``)
     - pass, and its fault cases fail
   * - drop at 1.25 times the all-gates-open power at 1.3 GHz (``make power-gates-open``)
     - 1.777% VDD and 1.698% VSS as the sum of both levels' solutions, 1.515% VDD and 1.694% VSS as one grid, at 108.07 mW for the block [1.63% and 1.59%, 1.42% and 1.56% at 1.2 GHz]

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - release 1.2
   * - top
     - 2,612
     - 2,619
   * - slice, each
     - 388
     - 369, 236 of them behind the slice's inputs

The slices' inputs keep their hold cells because their minimum input budgets stay at 0 ps (run record Minimum input budgets of the slice).

Status
------

The drop at 1.25 times the all-gates-open power at 1.3 GHz (``make power-gates-open`` on the runs of grade 1300) is 1.777% on VDD and 1.698% on VSS as the sum of both levels' solutions, and 1.515% and 1.694% as one grid, against 3%.
With every clock gate open the slice draws 11.631 mW, the top's own cells 15.027 mW and the block 108.074 mW, and the solver reads the sign-off drop at the workload within 0.2% (top 0.737% VDD, 0.540% VSS; slice 0.178% and 0.165%).

Continuous integration passed 13 of 13 in a clean clone of commit e698521 with an empty HOME in 1,004 s.

Continuous integration passed on the release commit b279458 in 847 s, and 13 of 13 in a clean clone of commit 3bf887a, whose changes after b279458 are documents only, with an empty HOME in 720 s.

The release runs of ``make signoff`` (section Release runs) gave SIGNOFF PASS in release mode at all four configurations, with every step passed: grade 1200 in 63.9 minutes and grade 1300 in 101.3 minutes.
The whole run of ``vrf_top`` at grade 1200 on these layouts, made after its partial recorded run, gave SIGNOFF PASS with 31 checks passed, its figures within the record.
