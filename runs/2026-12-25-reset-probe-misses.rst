Reset probe misses
==================

Two synchronizer faults passed both reset simulations and were listed as misses in the run record Synchronizer probes in the reset simulations: the acknowledge synchronizer's second flop without its clear (a netlist copy), and a ``vrf_sync2`` whose first stage has lost its clear (an RTL copy).
The testbench now has a second power-up sequence and reads abandoned by the register port reset, which catch the first fault.
The second cannot be reached by any sequence that the interface specification allows, and it stays a miss with the argument below.
The count of ``vrf_sync2`` instances now comes from synthesis instead of Yosys.

These runs were made on the RTL of commit 3c67ce6 with the changes of this record, and on the routed netlists of release 1.1 (``build/verify/vrf_top.v``, ``vrf_slice.v`` and ``cell_variants.v``), which were read as they were, with ``-o`` on all three.
Every simulation ran with three threads (``make VERIFY_THREADS=3``).

Why the acknowledge fault was missed
------------------------------------

With the clear of its second stage removed, ``u_ack_sync`` differs from the design at one edge only.
At P3, the first ``clk_reg`` edge in reset, the design loads 0 into both stages, while the faulty second stage loads the first stage, which holds ``acknowledge`` as sampled at P2.
From P4 on both hold the cleared first stage.

``acknowledge`` is a ``clk`` register, cleared from C3 on.
While ``clk`` runs, C3 is less than three ``clk`` periods (2.5 ns) after ``rst_reg_n`` falls, and P2 is at least one ``clk_reg`` period (10 ns) after it, so ``acknowledge`` is always 0 at P2 and the fault cannot be seen.

At power-up this does not hold.
The interface specification (section Resets, Power-up) requires both resets to be low from the time ``clk`` starts, but it sets no order between the starts of ``clk`` and ``clk_reg``.
When ``clk`` starts after P2, ``acknowledge`` still holds its power-up value at P1 and P2, and the faulty second stage passes that value into the reset at P3.
The probe's ``sync2_reset_value`` check then sees ``q`` unknown in the four-state simulation, where a real part could show a 1.

No port sees the fault.
``reg_ack`` is loaded from the synchronizer at P4, where the port reset still clears it, because the minimum length of ``rst_reg_n`` keeps the ``clk_reg`` side in reset for at least two edges.

Late core clock and abandoned reads
-----------------------------------

``tests/reset/vrf_reset_tb.sv`` takes three new plusargs, and with none of them it runs the sequence of the earlier record.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - effect
   * - ``+core_clock_delay=PS``
     - 0
     - ``clk`` starts this many ps after time 0, and both resets are released that much later, so each stays low for its minimum length after ``clk`` starts
   * - ``+reg_period=PS``
     - 10000
     - ``clk_reg`` period, which also sets the lengths and random points of the ``rst_reg_n`` pulses
   * - ``+abandoned_transfers=N``
     - 0
     - N reads abandoned by ``rst_reg_n``, as below

Read n is abandoned n ``clk`` edges after ``reg_req`` rises (3n at the 30 ns period), at a random point of the following ``clk`` cycle.
The master follows the handshake until then, lowers ``reg_req`` as ``rst_reg_n`` falls, holds the reset for two to three ``clk_reg`` periods, and reads ``ID`` at once after the release.
Every third time ``rst_n`` falls with ``rst_reg_n`` for its own minimum length.
The abandoned read is of ``INJ_WB``, which holds 0, so an acknowledge left over from it would return the wrong data to the ``ID`` read.

Two checks were added to every run:

* ``reg_ack`` and ``reg_rdata`` must read 0 at every ``clk_reg`` falling edge from the third ``clk_reg`` edge after ``rst_reg_n`` falls until the master raises ``reg_req`` again (interface specification, section Register port reset).
* With abandoned reads, the run fails unless they met the request alone, the request and acknowledge both high, and the acknowledge alone at least once each.

``reset-rtl`` and ``reset-netlist`` now make three runs each.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - ``clk`` starts
   * - ``reset-rtl``, ``reset-netlist``
     - none
     - 0 ns, first edge before P1 (8.1 ns)
   * - ``-late-clock``
     - ``+core_clock_delay=20000 +abandoned_transfers=96``
     - 20 ns, first edge at 20.416 ns, after P2 (18.1 ns)
   * - ``-late-clock-slow``
     - ``+reg_period=30000 +core_clock_delay=50000 +abandoned_transfers=96``
     - 50 ns, first edge at 50.416 ns, after P2 (48.1 ns)

Results
-------

All six runs pass, and the RTL and netlist runs give the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - core and port edges
     - ``vrf_sync2`` changes and samples
     - port edges checked at 0
     - time, RTL and netlist
   * - ``reset-rtl``, ``reset-netlist``
     - 2,506 and 206
     - 50 and 2,714
     - 73
     - 0 s and 2 s
   * - ``-late-clock``
     - 22,614 and 1,883
     - 772 and 24,499
     - 169
     - 1 s and 4 s
   * - ``-late-clock-slow``
     - 67,236 and 1,866
     - 770 and 69,103
     - 153
     - 2 s and 6 s

The abandoned reads met each step of the handshake::

  96 transfers abandoned: 42 with reg_req high and reg_ack low, 7 with both high, 42 with reg_req low and reg_ack high, 5 with both low
  96 transfers abandoned: 43 with reg_req high and reg_ack low, 6 with both high, 41 with reg_req low and reg_ack high, 6 with both low

The first run's probes give 32 samples in reset and 174 out of it for ``u_ack_sync`` (273 and 2,234 for ``u_req_sync``), where the earlier record gave 33 and 173 (282 and 2,225), with the same totals.
The old testbench on the same RTL still gives the old figures, and adding one empty process to it moved the split of ``u_req_sync`` to 281 and 2,226, so the split follows the random points that the main process draws.

Fault cases
-----------

All fault targets of the reset simulations were run, and each fails as it must.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``check-reset-fault``
     - RTL copy, ``st_valid`` without reset
     - 1 error, ``st_valid x`` at 4.165 ns
   * - ``check-reset-sync2-fault``
     - RTL copy, ``vrf_sync2`` second stage without clear
     - first run 1 error, ``u_req_sync`` ``q x`` at 2.499 ns; new: late-clock run 44 errors, of which the ten printed are ``u_ack_sync`` ``q x`` at 33.1 ns and nine ``u_req_sync`` ``q 1`` in abandoned reads
   * - ``check-reset-port-fault`` (new)
     - RTL copy, ``reg_ack`` without its clear (``tests/cases/reset_reg_ack_unreset.patch``)
     - late-clock run 10 errors, ``reg_ack 1 reg_rdata 00000000 after a register port reset`` first at 4,323.1 ns
   * - ``check-reset-netlist-fault``
     - routed top, core reset synchronizer asserting asynchronously
     - 21 errors
   * - ``check-reset-netlist-sync2-fault``
     - routed top, ``u_req_sync`` second flop without clear, and netlist probes without ``u_ack_sync``
     - 1 error (``q x`` at 2.499 ns) and ``1 vrf_sync2 probes bound for 2 instances``; new: late-clock run 43 errors, ``u_req_sync`` ``q 1`` first at 2,991.3 ns
   * - ``check-reset-netlist-ack-sync2-fault`` (new)
     - routed top, ``u_ack_sync`` second flop without clear (``sync2_clear_removed.py`` with ``u_regport.u_ack_sync``)
     - late-clock run 1 error, ``u_netlist_probes.u_ack_sync.sync2_reset_value: q x`` at 33.1 ns
   * - ``check-sync2-count-fault`` (new)
     - the count asked for ``vrf_sync2`` below ``vrf_slice``
     - exit 1, ``no instance of vrf_sync2 below vrf_slice``, no plusarg file written

Run by hand on the same inputs, the acknowledge fault also fails the slow late-clock run (1 error at 93.1 ns) and still passes the first run.
The ``reg_ack`` fault passes the first run and fails the slow late-clock run with 3 errors.
A late-clock run with ``+abandoned_transfers=10`` fails with ``10 of 10 transfers abandoned, and not at every step of the handshake``, because all ten resets fall before the acknowledge rises.

The request synchronizer's second-stage fault is the top's surviving control mutant (survivor 95).
The abandoned reads now show it with a 1 in reset, and not only with the unknown of power-up, but still at the probe only, so the plan's argument that no port sees the difference stands.

Edges of the synchronizers
--------------------------

To confirm where the two faults can act, a probe bound to ``vrf_sync2`` by hand (not kept in the repository) counted, on the RTL, the first stage at the first edge in reset and ``d`` at the last edge in reset.

.. list-table::
   :header-rows: 1

   * - run
     - synchronizer
     - first stage at the first reset edge, 0/1/x
     - ``d`` at the last reset edge, 0/1/x
   * - first
     - ``u_ack_sync``
     - 9/0/0
     - 9/0/0
   * - first
     - ``u_req_sync``
     - 8/0/1
     - 9/0/0
   * - late-clock
     - ``u_ack_sync``
     - 104/0/1
     - 105/0/0
   * - late-clock
     - ``u_req_sync``
     - 62/43/0
     - 105/0/0
   * - late-clock-slow
     - ``u_ack_sync``
     - 104/0/1
     - 105/0/0
   * - late-clock-slow
     - ``u_req_sync``
     - 58/47/0
     - 105/0/0

The single unknown of ``u_ack_sync`` is the late-clock power-up, the single unknown of ``u_req_sync`` is the first run's power-up, and ``d`` was 0 at every last edge in reset.

The fault that still passes
---------------------------

A ``vrf_sync2`` whose first stage has lost its clear (``tests/cases/reset_sync2_stage1_unreset.patch``) passes all three runs on the RTL with the design's own figures, and it is kept as a miss.
It cannot be reached under the interface specification.

The second stage keeps its clear, so ``q`` is 0 at every edge in reset in both designs.
The only difference is at the first edge after reset, where the second stage takes the first stage, which in the faulty copy holds ``d`` as sampled at the last edge in reset instead of 0.
The fault is therefore seen only if ``d`` is not 0 at that edge.

* ``u_req_sync`` runs on ``clk``, and its last edge in reset is Cj+2, less than three ``clk`` periods after ``rst_reg_n`` rises. Its ``d`` is ``port_request``. The master holds ``reg_req`` low from the fall of ``rst_reg_n``, so ``port_request`` samples 0 at P1 and P2, is cleared from P3 to Pk+2, and first samples ``reg_req`` at Pk+3. Since Pk+1 is after the rise, Pk+3 is at least two ``clk_reg`` periods (20 ns) after it, later than Cj+2, and ``port_request`` is 0 at Cj+2.
* ``u_ack_sync`` runs on ``clk_reg``, and its last edge in reset is Pk+2. Its ``d`` is ``acknowledge``, which is cleared from C3 to Cj+2. Afterwards it can only rise through an access, which needs ``request_sync`` high, which follows ``port_request`` by two ``clk`` edges and so stays 0 until after Pk+3. C3 comes before Pk+2 because ``clk`` must run from before the resets are released (section Resets, Power-up), and ``rst_reg_n`` is held for at least two ``clk_reg`` periods after that. So ``acknowledge`` is 0 at Pk+2.

Both arguments hold at any ``clk_reg`` period of 10 ns or more, with a ``clk`` period below a third of it.
A late core clock does not help, because the releases must follow its start, and ``port_request`` before P1 is overwritten at P1.
In scan mode the reset pins act on both sides at the same edges, and a reset of two or more edges has cleared ``port_request`` and ``acknowledge`` at the edge before the last one in reset, so ``d`` is 0 there too.
Only a reset that covers a single edge could show the fault, and the minimum lengths rule that out.

Instance count
--------------

``tools/count_instances.tcl`` replaces ``tests/reset/count_instances.py``.
Synthesis reads the top's RTL with every module kept and links it, and the script takes the cells whose reference is ``vrf_sync2``.
``flow/verify.mk`` runs it through ``$(SYNTH)`` and ``$(COUNT_INSTANCES)`` and writes ``build/verify/sync2.plusargs`` as before::

  2 instances of vrf_sync2 below vrf_top: u_regport.u_ack_sync u_regport.u_req_sync

With the top set to ``vrf_slice`` and ``vrf_sync2.sv`` among the sources it exits 1 with ``no instance of vrf_sync2 below vrf_slice`` (``check-sync2-count-fault``), asked for a module that is not in the sources it gives the same message, and a missing source file stops it at the read with a non-zero status.
Asked for ``vrf_reset_sync`` it found the three reset synchronizers, and for ``vrf_clock_gate`` 821 instances including those inside the slices, so the count descends through every level.

Misses and what was not run
---------------------------

* The ``vrf_sync2`` first stage without its clear passes every run, for the reasons above.
* The acknowledge synchronizer's second-stage fault is seen only by the probe and only in the late-clock runs. No port shows it under any sequence of the specification.
* ``make verify`` as a whole was not run. The scan shift simulations, the four-state bench runs and ``check-bench-four-state-fault`` do not depend on these changes.
* The core clock was simulated at 1.2 GHz only, not at the 1.3 GHz of speed grade 1300. The arguments above need only a ``clk`` period below a third of the ``clk_reg`` period.
* The netlists are those of release 1.1. Release 1.2's layouts were not simulated.
* No reset sequence in scan mode was simulated, and the probes do not check in scan mode.
* Runs from a random two-state start, resets shorter than their minimum length, and the sign-off mutant check were not run.
