Bounded timing models
=====================

The bounded Liberty models of both levels were brought to pass ``make views-compare`` on the layouts of release 1.0 (commit 25f2b59), and the view checks and both fault targets were run.
All runs used 4 threads, one make target at a time, in a build folder holding copies of release 1.0's builds.

Cause
-----

The models had been raised against the writing session's own port figures at clock slews of 40 and 240 ps, with data slews of 40 and 240 ps and loads of 4 and 70 fF.
``make views-compare`` then failed on 72 arc figures in the top's ``func`` models, 39 in its ``shift`` models, 3 in the slice's ``func`` models and 2 in its ``shift`` models.

.. code-block:: text

   FAIL ss: op_bus[0] setup clk at clock slew 0 ps, data slew 319.935 ps, load 92.16 fF: model -120.50 ps, flat -120.344 ps
   FAIL tt: retry_st_tag[5] late clk at clock slew 0 ps, data slew 0 ps, load 0.0155 fF: model 460.47 ps, flat 460.527 ps
   FAIL ff: scan_out[1] late clk at clock slew 0 ps, data slew 0 ps, load 0.0977 fF: model 197.16 ps, flat 197.178 ps

Every miss lay at an end of an axis, a data slew of 319.9 ps for the checks or the lowest load for the clock-to-output arcs.
A written table is linear between its indices and beyond its first and last one, and the tables of one model do not share their ends.
The top's output tables start at their own pin's load (up to 3.2 fF) and are extrapolated down to the smallest pin load of the model (0.0155 fF), and its check tables end at data slews between 311 and 320 ps.
The anchors inside the tables did not see the error there.

Fix
---

``flow/views/timing.tcl`` now adds the ends of the model's widest slew and load axes to the anchor points, read from the model that the session has just written with the comparison's own ``--points`` option.
The clock slews are those ends with 40 and 240 ps, and each goes with four pairs of data slew and load: 40 ps with 4 fF, 240 ps with 70 fF, the lowest slew with the highest load and the highest slew with the lowest load.
That is 16 points a session against 4 before, and the four corners of every table are among them.
No guard was added, and the comparison's tolerance of 0.01 ps (the step to which the model is printed) was not changed.

``make check-views`` then failed on the top, whose models had lost their supply pins when the top's session moved from the layout database to the netlists:

.. code-block:: text

   FAIL supplies: Liberty ss has pg_pins [], the LEF ['VDD_bump', 'VSS_bump']
   FAIL supplies: Liberty shift_ff has pg_pins [], the LEF ['VDD_bump', 'VSS_bump']

The top's session now creates the supply terminals named by the top's own LEF abstract (``LEVEL_LEF`` in ``flow/views.mk``) before it reads the parasitics, and the models carry ``voltage_map`` and ``pg_pin`` for ``VDD_bump`` and ``VSS_bump`` as release 1.0's did.

Results
-------

Worst margin of each arc class over every port, corner and the nine points of each level and mode, in ps, model less flat (flat less model for early arcs), from the comparison's list of every arc (``arcs.LEVEL.MODE.txt``).
A negative figure is on the unsafe side, and the count is of figures below -0.01 ps.

.. list-table::
   :header-rows: 1

   * - level and mode
     - late, before / after
     - early
     - setup
     - hold
     - misses, before / after
   * - ``vrf_slice`` func
     - -0.022 / -0.002
     - 0.099 / 0.099
     - -0.010 / -0.004
     - 0.001 / 0.001
     - 3 / 0
   * - ``vrf_slice`` shift
     - -0.022 / -0.002
     - 0.099 / 0.099
     - -0.011 / -0.004
     - 0.005 / 0.005
     - 2 / 0
   * - ``vrf_top`` func
     - -0.057 / 0.000
     - 0.019 / 0.019
     - -0.156 / -0.005
     - -0.013 / -0.001
     - 72 / 0
   * - ``vrf_top`` shift
     - -0.057 / 0.000
     - 0.019 / 0.019
     - -0.156 / -0.005
     - -0.005 / 0.002
     - 39 / 0

The miss counts are those that the comparison reported.
The largest raise that the anchors gave an arc was unchanged at 11.33 ps (late, top at SS), and the number of raised arcs of a model grew by 0 to 55.
All four comparisons print ``PASS every model arc bounds flat timing at every point``.
The models as written, before bounding, fall on the unsafe side at 13,392 figures of the slice's ``func`` models and 37,017 of the top's, the same counts as before the change.
The release 1.0 models, compared again with this run's flat figures, gave the same worst margins as the integration notes list (setup of ``rst_reg_n`` at SS -517.26 ps, for example).
The clock latencies are unchanged.

Fault targets and checks
------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make views-compare-fault``
     - passed: the comparison failed on the figures without ``st_valid`` and with an unread line, and on the SS model with ``scan_out[7]`` lowered, at all nine points (by 1.71 to 1.99 ps)
   * - ``make check-views``
     - passed at both levels, the Liberty of ``func`` at SS, TT and FF and of ``shift`` at SS and FF included
   * - ``make check-views-fault``
     - passed: ``st_valid missing from LEF`` and ``VDD bump_1_0 at (76.715, 14.750) has no landing``
   * - the port check on a copy of the top's views with ``st_valid`` taken out of ``vrf_top_shift_ff.lib``, run by hand
     - ``FAIL ports: st_valid missing from Liberty shift_ff``, exit 1

Run times
---------

Wall times from an empty ``build/views``, one target after the other:

.. list-table::
   :header-rows: 1

   * - target
     - wall time
   * - ``make views THREADS=4``
     - 225 s (slice about 36 s, top about 189 s)
   * - ``make views-compare THREADS=4``
     - 152 s
   * - ``make views-compare-fault THREADS=4``, which repeats the comparison
     - 149 s
   * - ``make check-views THREADS=4``
     - 106 s
   * - ``make check-views-fault THREADS=4``
     - 103 s

Each of the top's five models takes about 37 s, almost all of it in the timing session: 24 to 30 s to read the level and write the model, up to 5 s for the reset bounds and 4 to 6 s for the anchors, against about 2 s for the four inner anchors before (file times of both runs).
The bounding script takes 2 to 3 s a model.
A first run of ``make views`` with the new anchors and without the supply terminals took 216 s.
``make -n views`` and ``make -n views-compare`` list no layout stage.

Not checked
-----------

* The ``shift`` models were not read into a chip-level timing run.
* Four of the nine compared points of each arc coincide with anchor points, where the comparison sets the writing session's figures against flat timing on another extraction of the same layout, so only the five points on the middle slew or load test the tables between anchors.
* Some setup checks remain up to 0.005 ps below flat timing, which passes only because it is inside the 0.01 ps printing step.
* The hand run of the port check on a shift model is not part of ``make check-views-fault``.
* Release 1.1's layouts were not used, and the committed ``views/`` files were not updated.
