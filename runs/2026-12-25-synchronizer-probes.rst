Synchronizer probes in the reset simulations
============================================

The four-state reset simulation of the top probed the three reset synchronizers and the column reset registers, but not the request and acknowledge synchronizers (``u_regport.u_req_sync`` and ``u_regport.u_ack_sync``, both ``vrf_sync2``).
Both are cleared from ``rst_reg_n`` through the reset synchronizer of their own clock, so the interface specification (section Resets, Register port reset) puts them in reset from the third rising edge after ``rst_reg_n`` falls.
These runs were made on the RTL of commit 4def346 and on the routed netlists of release 1.0 (``build/verify/vrf_top.v`` and ``vrf_slice.v``), which were read as they were and not rebuilt.
Every simulation ran with two threads (``make VERIFY_THREADS=2``, with ``-o`` on the three netlist files).

Probe
-----

``vrf_sync2_probe`` in ``tests/reset/vrf_reset_tb.sv`` samples the reset pin and ``d`` at every rising edge of the synchronizer's clock and checks ``q`` at the falling edge.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``sync2_at_clock_edge``
     - ``q`` changes at any time other than a rising edge of its own clock
   * - ``sync2_reset_value``
     - ``q`` is not a known 0 after edge n, when the reset pin was sampled low at edge n-2 or n-3
   * - ``sync2_two_stages``
     - ``q`` after edge n differs from ``d`` sampled at edge n-1, when the pin was sampled high at n-2 and n-3 and ``d`` was known
   * - per probe, at the end
     - no output change, no sample in reset, or no sample with ``d`` at 1
   * - count
     - the number of bound probes differs from the number of ``vrf_sync2`` instances of the RTL

A sample is left unchecked where the pin or ``d`` changed at the very time of the edge, as in the reset synchronizer probe.
An unknown ``d`` excuses a sample out of reset but not one in reset.

The RTL run binds the probe to every ``vrf_sync2``.
The netlist run connects it in ``tests/reset/vrf_reset_netlist_probes.sv`` to the flops that synthesis keeps, ``u_regport.u_ack_sync.stage2$_SDFF_PP0_`` and ``u_regport.u_req_sync.stage2$_SDFF_PP0_`` for ``q``, and the flops that feed each first stage, ``u_regport.acknowledge$_SDFF_PP0_`` and ``u_regport.port_request$_SDFF_PP0_``, for ``d``.
Each has only ``QN``, so the probe reads its inverse.

The count of instances comes from ``tests/reset/count_instances.py``, which elaborates the top with Yosys's SystemVerilog reader (``read_slang --keep-hierarchy``), keeps one module for each instance and writes ``+sync2_instances=2`` into ``build/verify/sync2.plusargs``.
The simulator and synthesis both flatten the design and list no instances, which is why Yosys is used for this step.
Synthesis was later found to count them with the hierarchy kept, and the count now goes through it (run record Reset probe misses).
The testbench fails when the plusarg is missing or when the count differs.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - now
   * - ``reset-rtl``
     - pass, 54 output changes and 5,223 samples of the reset synchronizers, no ``vrf_sync2`` probe
     - pass, 54 and 5,225, and 50 ``vrf_sync2`` output changes and 2,714 samples, 1 s
   * - ``reset-netlist``
     - pass, as the RTL, no ``vrf_sync2`` probe
     - pass, the same figures as the RTL, 2 s

The final wait for the per-probe reports adds 1 ns to each run, which accounts for the extra core edge (2,506 against 2,505) and the two extra samples.
Both runs give the same figures for each synchronizer::

  vrf_reset_tb.u_netlist_probes.u_ack_sync: 25 output changes, 33 samples in reset, 173 samples out of reset, 48 of them with d at 1
  vrf_reset_tb.u_netlist_probes.u_req_sync: 25 output changes, 282 samples in reset, 2225 samples out of reset, 576 of them with d at 1

Fault cases
-----------

Three new fault cases are wired into ``flow/verify.mk`` in two targets beside the existing ones, and all four fault targets were run.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``check-reset-fault``
     - RTL copy, ``st_valid`` without reset (existing)
     - fails as it must, 1 error
   * - ``check-reset-sync2-fault``
     - RTL copy whose ``vrf_sync2`` second stage has lost its clear (``tests/cases/reset_sync2_stage2_unreset.patch``)
     - fails as it must, 1 error at 2.499 ns, ``u_req_sync.u_probe.sync2_reset_value: q x``
   * - ``check-reset-netlist-fault``
     - routed top, core reset synchronizer asserting asynchronously (existing)
     - fails as it must, 21 errors
   * - ``check-reset-netlist-sync2-fault``
     - routed top whose ``u_req_sync`` second flop takes the first through an added inverter, with no clear (``tests/cases/sync2_clear_removed.py``)
     - fails as it must, 1 error at 2.499 ns, ``u_netlist_probes.u_req_sync.sync2_reset_value: q x``
   * - the same target
     - netlist probes without the ``u_ack_sync`` probe (``tests/cases/netlist_probe_dropped.py``)
     - fails as it must, ``1 vrf_sync2 probes bound for 2 instances``

The two cleared-stage faults are seen at the third ``clk`` edge after power-up.
At the second edge the clear of the request synchronizer is still unknown and ``port_request`` has not been sampled yet, so the first stage holds an unknown, and a second stage without a clear passes it on into the reset.
The netlist fault is the mutation of the top's surviving control mutant (survivor 95) made in the routed netlist.
The reset simulation now tells it apart from the design at the synchronizer's output, although the plan's argument that no port sees the difference is not affected.
The sign-off mutant check, which runs the bench and not this simulation, was not rerun.

Further faults were run by hand on RTL copies, and each failed: ``stage2 <= d`` (48 errors, ``sync2_two_stages``), ``assign q = stage2 & d`` (66 errors, ``sync2_at_clock_edge`` first), ``assign q = 1'b0`` (2,900 errors, and both probes reported 0 output changes), and the run without ``+sync2_instances`` (``no count of vrf_sync2 instances given``).
``count_instances.py`` asked for ``vrf_sync3`` stops with ``no instance of vrf_sync3 below vrf_top`` and exit 1.

Faults that pass
~~~~~~~~~~~~~~~~

Two faults of this kind pass both runs, and they are listed here as misses.

* The acknowledge synchronizer's second flop without its clear (netlist copy from ``sync2_clear_removed.py`` with ``u_regport.u_ack_sync``) passes with the figures above. Its first stage samples ``acknowledge`` at P2, and ``acknowledge`` is cleared at C3, which is at most three ``clk`` periods after the pin falls and so always before P2 at the specified clock ratio. The second stage therefore takes a 0 at P3 with or without its clear.
* A ``vrf_sync2`` whose first stage has lost its clear (RTL copy) passes. The first stage's clear only matters at the last edge in reset, and the specification keeps ``reg_req`` low while ``rst_reg_n`` is low, so ``d`` is 0 there for both synchronizers. The testbench's reset pulses follow that rule and cannot reach the fault.

The argument for the first of these holds only while ``clk`` runs. At power-up ``clk`` may start after P2, and a later run with such a start catches the fault (run record Reset probe misses), where the second is still a miss.

Power-up ordering
-----------------

The interface specification now states, in section Resets, Power-up, that both resets must be low from the time ``clk`` starts, with the reason: the ``clk`` side of the handshake can perform one access from its power-up state at the first or second ``clk`` edge, and only the core reset clears what it writes.
The testbench drives both resets low at 0.1 ns, before the first ``clk`` edge at 0.416 ns, so it stays within the requirement.

Floorplan check wording
-----------------------

The keep-out line of ``flow/check_floorplan.tcl`` now names the layers on which the routing blockage was found when it passes, and those on which it is missing when it fails.
No make file or test matched the old wording.
It was run on the copied top layout (``make THREADS=2 -o build/vrf_top/3_place.odb check-floorplan-top check-floorplan-fault-top``, 44 s in all), and the fault target gained a case (``tests/cases/top_keepout_unblocked.tcl``) that removes the M5 and M6 blockages over the keep-out from a copy of ``3_place.def``.

.. list-table::
   :header-rows: 1

   * - layout
     - line
   * - ``3_place.def``, before
     - ``PASS keepout_routing: routing blockage missing on``
   * - ``3_place.def``, now
     - ``PASS keepout_routing: routing blockage found on M1 M2 M3 M4 M5 M6 M7`` (16 passed, 0 failed)
   * - ``keepout_unblocked.def``
     - ``FAIL keepout_routing: routing blockage missing on M5 M6`` (15 passed, 1 failed)

The two existing fault cases of that target still fail as they must.

Not run
-------

* ``make verify`` as a whole, the scan shift simulations and the four-state bench runs, which these changes do not touch.
* ``check-final-layout``, which runs the same floorplan check on the filled layouts.
* The probes from a random two-state start, and any reset shorter than its minimum length.
* The sign-off command.
