Bench, coverage and mutants at the top
======================================

The testbench and the reference model were run against the RTL of commit 5266000 by the sign-off command, first with ``--only lock,design,bench`` and then with ``--only mutants,coverage`` at four cores.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - bench
     - pass, 15 of 15 items, 65 s
     - ops_per_cycle 3.000, permute_latency 6, retry_latency 2
   * - coverage
     - pass, 92 s
     - lines 100.0%, branches 98.9%
   * - mutants
     - pass, 516 s
     - 30 of 30 caught over all modules, 19 of 20 in control logic

The eleven runs take about 24 s of simulation together in Verilator, and all of them also pass under the four-state simulator.
Before the RTL existed, nineteen faults were planted one at a time in a throwaway stand-in of the top, and the bench caught each of them.

The one survivor is a control mutant in the request synchronizer of the register port::

   survivor 95 (control): rtl/vrf_sync2.sv:12: u_regport.u_handshake_reset_sync.rst_sync_n stuck at 1
   in 'if (clear) begin', in the logic of u_regport.u_req_sync.stage2

With the clear of the request synchronizer lost, a register port reset leaves that synchronizer to flush by itself.
Its input, the ``clk_reg`` request register, is cleared at the first ``clk_reg`` edge of the reset, and the specified minimum reset length of one ``clk_reg`` period spans more than ten ``clk`` edges, so the synchronizer is empty before the reset ends in every case that the specification allows.
No bench run can show the difference without breaking the minimum reset length, so the survivor is listed here and no test was added for it.

Not run: gate-level simulation of the runs, and the slice level's own mutant draw.
