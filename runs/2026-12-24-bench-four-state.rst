Testbench in four states
========================

The sign-off command runs the testbench in a two-state simulation.
A register without a reset then starts at a known value, and an unknown that reaches a checked output goes unseen.
``make bench-four-state`` runs every line of ``tb/runs.txt`` in the four-state simulator on the top's RTL, with the reference model and the testbench unchanged, starting every register unknown.
The testbench compares every output with ``!==``, so an unknown on a checked output is a mismatch.
The simulation script now takes the testbench's ``BENCH PASS`` and ``BENCH FAIL`` lines as its verdict; before, it read only lines that start with PASS or FAIL, and the main testbench could not run through it.

Run at commit 160e739, four threads:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``directed``, ``workload``, ``inject``, ``saturate``, ``regport``, ``r1_reset_core``, ``r4_reset_transfer``, ``reset_reg``, ``reset_both``, ``random`` (seeds 11 and 12)
     - 11 of 11 pass, 0 mismatches, 1 to 2 s each
   * - fault case ``check-bench-four-state-fault``: the RTL with ``tests/cases/count_unreset.patch``, whose five event counters lose their reset
     - ``directed`` fails with 40 mismatch lines, the first ``reg_rdata 0000xxxx, expected 00000000`` at edge 1393

For comparison, the same testbench was built in a two-state simulation (Verilator, registers starting at 0) on the faulted copies, outside the project's targets:

* With the counters' reset removed, the two-state ``directed`` run fails too: the counters count up from 0 while the reset holds their clock gates open and read 5.
  This fault case therefore shows that the four-state step fails on a bad input, not that it alone finds this fault.
* With the first-error record's reset removed (the reset taken out of the record's clock gate enable and of its clear), the four-state ``directed`` and ``regport`` runs fail on the first read of the record.
  In two states 9 of the 11 runs pass, ``directed`` and ``regport`` among them, and only ``r1_reset_core`` and ``reset_both``, the runs that reset in mid-run or start from random values, fail.

Both targets are part of ``make verify`` and of continuous integration.

Clean build
-----------

``make signoff`` in a clean clone at commit 902adfa, with an empty HOME, took 149 minutes.
build-slice, build-top, both sign-off runs (SIGNOFF PASS, 27 and 30 passed, figures equal to the recorded ones), floorplan-final, flat-timing, power-gates-open (the drop log equal to the working tree's apart from paths) and power-faults passed.
The scan-and-reset step failed: the scan trace reads the chain lengths from ``build/vrf_top/check_floorplan.log``, which only ``make check-floorplan-top`` wrote, and nothing in ``make signoff`` ran it.
Commit 07f8d17 makes both placed layouts' floorplan check logs file targets of ``make verify``.
``make verify`` in the same clone at 07f8d17 then ran the top's floorplan check (16 passed) and passed every step, the four-state bench and its fault case included.
A second whole ``make signoff`` after the fix was not run.
``.ci/run`` in a clean clone at 07f8d17 passed 11 of 11 steps in 22 minutes.
