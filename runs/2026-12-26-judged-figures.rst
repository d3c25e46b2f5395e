Judged figures in make signoff
==============================

Flat timing across both levels was recorded by ``make signoff`` but never judged.
``flow/top/flat.tcl`` wrote each session's worst setup and hold slack to a summary and ended normally whatever their sign, ``make flat-top`` failed only when the timer exited with an error, and the step ``flat-timing`` counted as passed on that exit status.
Release 1.1's layouts at 769.2 ps, which miss by 7.1 ps inside the slice in flat timing (record Release 1.1 at 769.2 ps), would have passed it.
The release 1.3 layouts were never in question (setup +21.8 ps and hold +4.4 ps at grade 1300), only the check.

Every other step of ``make signoff`` was read for the same cause, a figure of a target that is recorded without being compared with its limit.
Three more were found: the power at the workload, which the sign-off command reports with no bound on it, the hold buffers' power in the power breakdown, and the write path slacks of the register file.

Changes
-------

.. list-table::
   :header-rows: 1

   * - step
     - before
     - now
   * - ``flat-timing``
     - summaries written, no judgement
     - ``flow/top/flat_judge.py`` reads the summary of every grade, mode and corner that the step runs and fails on a negative setup or hold slack (worst or total), on a negative slack across a slice boundary, on a missing summary and on a line that it cannot read. It prints the session and the worst path, which ``flat.tcl`` now writes in full for each check. Slacks are written to 0.001 ps, and one that rounds to zero from below counts as negative.
   * - sign-off of both levels
     - ``power_mw`` reported with no bound
     - goals in each configuration: slice at most 3.306 mW at grade 1300 and 3.050 mW at grade 1200, block at most 40.375 and 37.257 mW, the top's own cells (``power_mw - macro_power_mw``) at most 13.930 and 12.861 mW. Each is the lower of the target (3.65, 42.6, 14.46 and 13.35 mW) and release 1.2's figure, as the targets ask.
   * - ``power-breakdown``
     - hold buffers' power tabled, no judgement
     - fails when the hold buffers draw more than release 1.2's 0.084 mW a slice or 0.997 mW in the top
   * - ``power-breakdown`` (``make write-path-timing``)
     - seven write path slacks at SS tabled, no judgement
     - fails on a negative one

The other steps compared each figure of a target with its limit already, apart from the flow's reports while the layouts are built.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - compared with
   * - ``build-slice``, ``build-top``
     - the flow's timing and electrical reports after each stage
     - none in the step. The targets that they read are judged by the sign-off runs of the same layouts in the same ``make signoff``.
   * - ``slice-tree``
     - clock buffers on three cores
     - 5% between the largest and the smallest
   * - ``floorplan-final``
     - utilization, shape, channels, keep-out, pins, chains and their balance, SLVT share
     - 52% within 2 points, 0.95 to 1.05, 12 um, 10%, 35%
   * - ``views``
     - every model arc against flat timing
     - the arc must bound it
   * - ``handoff``
     - bump sites, nets and the monitor's site
     - the grid and the keep-out
   * - ``scan-and-reset``
     - shift through every chain, reset simulations
     - expected patterns and no unknown control output
   * - ``power-gates-open``
     - drop of each rail at 1.25 times the all-gates-open power
     - 3%

The hold cell counts of the targets table come from ``make hold-sources-slice`` and ``make hold-sources-top``, which are not steps of ``make signoff``.

Fault cases
-----------

``make flat-top-fault`` runs in the step ``flat-timing`` after ``make flat-top``.
It multiplies the resistance of each slice's clock root net (the net that the buffer on the ``clk`` pin drives) by 100 in a copy of the slice's SPEF (``tests/cases/flat_clock_root_resistance.py``) and times grade 1300 in ``func`` at SS and FF.

.. code-block:: text

   FAIL grade 1300, func at SS: setup worst slack -393.897 ps, total -615198.706 ps; worst path:
     Startpoint: ld_valid (input port clocked by clk)
     Endpoint: u_decode.u_gate_a_ld.u_icg
   FAIL grade 1300, func at FF: hold worst slack -446.704 ps, total -906059.013 ps; worst path:
   FAIL grade 1300, shift at FF: summary build/vrf_top/flat/faults/1300/flat.shift.ff.summary: missing
   FAIL grade 1300, func at FF: summary build/vrf_top/flat/faults/unparsed/1300/flat.func.ff.summary: line 3 not understood: 'hold_wns -446.704'
   flat timing faults: 3 of 3 failed with their own message

The worst setup path is an input, because the port budgets count from the mean clock arrival at the registers, which the late slices pull up by about 470 ps.
``make check-power-breakdown-faults`` gains two cases, 7 of 7 failing with their own message: the write paths on the slice's sign-off with its period cut to 500 ps (``FAIL W0 sources to D: setup slack -0.1603 ns at SS``), and the slice's hold buffers against a limit of 0.001 mW (``FAIL hold buffers draw 0.009 mW, limit 0.001 mW``).
The goals are the sign-off command's own check, and the project tests none of it.

Working tree
------------

The layouts were rebuilt on this machine at commit f5748c5, whose RTL, constraints and flow are release 1.3's, and the checks above were run on them before the clean run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, grade 1300
     - pass: setup +21.845 ps (``func`` at SS), hold +4.351 ps (FF, both modes)
   * - flat timing, grade 1200
     - pass: setup +56.994 ps, hold +4.351 ps
   * - ``vrf_slice_1300``, ``vrf_slice``
     - SIGNOFF PASS, 29 passed each; goals 3.2332 mW (at most 3.306) and 2.9827 mW (at most 3.05)
   * - ``vrf_top_1300``
     - 30 passed, goals 6 of 6 (39.624 and 13.758 mW), record failed on the new figure ``own_power_mw``; recorded by ``--only power,goals --record`` in a folder of its own
   * - ``vrf_top``
     - SIGNOFF PASS with ``--record``, 30 passed, goals 6 of 6 (36.560 and 12.699 mW)
   * - hold buffers' power
     - pass: slice 0.009 mW (limit 0.084), top 0.518 mW (limit 0.997), from 67 and 1,148 hold buffers
   * - write paths at SS, grade 1300
     - pass: +70.2 ps to the entry gate enables and +100.5 ps to the D pins at the least
   * - continuous integration, clean clone of a8c2866, empty HOME
     - 13 of 13 in 838 s, beside a sign-off run

Clean run
---------

``make signoff`` of both grades on one build ran in a clean clone of commit 871e358 beside the main checkout (so that the lock compares), with an empty HOME: 16 of 16 steps passed in 108 minutes.
Its filled DEFs of both levels are byte for byte the working tree's, and every figure below equals release 1.3's.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - build-slice
     - pass
     - 138 s
   * - signoff-slice-1300, signoff-slice-1200 (beside the next two)
     - SIGNOFF PASS, 29 passed each, goals 2 of 2: 3.233 mW (at most 3.306), 2.983 mW (at most 3.05)
     - 1,825 s, 1,804 s
   * - slice-tree
     - pass: 241, 239 and 246 buffers, 2.93%, and its faults
     - 97 s
   * - build-top
     - pass
     - 413 s
   * - signoff-top-1300 (beside the next five)
     - SIGNOFF PASS, 31 passed, goals 6 of 6 (39.624 and 13.758 mW), record 19 of 19
     - 2,221 s
   * - floorplan-final
     - pass: utilization 50.9%, channels 8.208 um, SLVT 1.4% and 5.7%, chains 1,824 and 978 each
     - 57 s
   * - flat-timing
     - pass: grade 1300 setup +21.845 ps, hold +4.351 ps; grade 1200 setup +56.994 ps, hold +4.351 ps; faults 3 of 3
     - 139 s
   * - views
     - pass
     - 530 s
   * - handoff
     - pass
     - 2 s
   * - scan-and-reset
     - pass
     - 52 s
   * - signoff-top-1200 (beside the next four)
     - SIGNOFF PASS, 31 passed, goals 6 of 6 (36.560 and 12.699 mW)
     - 2,228 s
   * - power-gates-open
     - pass: 1.7566% VDD and 1.6873% VSS summed, 1.4732% and 1.6952% as one grid (limit 3%)
     - 1,960 s
   * - power-faults
     - pass
     - 295 s
   * - power-breakdown
     - pass: hold buffers 0.009 mW a slice and 0.518 mW in the top, write paths +70.2 ps at the least
     - 472 s
   * - power-breakdown-faults
     - pass: 7 of 7
     - 74 s

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vrf_top_1300: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS vrf_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS vrf_slice_1300: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS flat timing: 0 failures in 8 sessions
   flat timing faults: 3 of 3 failed with their own message
   breakdown faults: 7 of 7 failed with their own message
   16 passed, 0 failed, 108 minutes

Nothing was skipped, and no check was waived.
The ``ld_`` target at grade 1300 and the hold cell counts are not steps of ``make signoff``, and this work did not run them again (run record Release 1.3).
