Release 1.2
===========

Release 1.2 adds speed grade 1300 (769.2 ps) on one layout of each level, signed off at both grades.
Its layouts are those of commit 976f0bc, built to grade 1300. The slice was built by the flow of commit 8278c8e, which 976f0bc does not change, and the top's stages from the tree on in a scratch checkout with 976f0bc's tree setting given on the make command line. In the working tree at 976f0bc, ``make gds-top`` then found every stage up to date, since each stage's stamp holds the content of its inputs. All four sign-off configurations were run on these layouts in the working tree.
Every change of the release names its reason in run record Release 1.1 at 769.2 ps.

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

Sign-off
--------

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

Not yet run: ``make signoff`` from a clean checkout, which gives the four configurations in the sign-off command's release mode.
One grade of it takes about 2.2 hours on this machine, so the two grades are to be run from one commit as two recorded runs (``SIGNOFF_GRADES=1300``, then ``1200``).
The whole run of ``vrf_top`` at grade 1200 on these layouts, made after its partial recorded run, gave SIGNOFF PASS with 31 checks passed, its figures within the record.
