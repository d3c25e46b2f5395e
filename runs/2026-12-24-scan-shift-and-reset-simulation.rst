Scan shift and reset simulation
===============================

This run shifts a sequence through every scan chain of the routed slice and the routed top, and starts the top from an unknown state through both resets.
It ran ``make verify`` with four threads on the filled databases (``5_3_fill``) of both levels.
The netlists were written from those databases by ``flow/scan_shift/netlist.tcl`` without filler, tap and decap cells.
Both simulations are four-state and zero-delay, with the kit's regular threshold cell models read from the platform and a wrapper for each low and super-low threshold cell around the regular cell of the same function (``flow/scan_shift/cell_variants.py``, 123 cells).

Scan shift
----------

``scan_mode`` and ``scan_en`` are 1, ``clk`` and ``clk_reg`` are driven in phase at 100 MHz, both resets are held inactive and every other input is 0.
Each chain gets its own 16-bit LFSR sequence, one bit for each cycle, for the longest chain's length plus 256 cycles (2,080 cycles).
Every flop starts unknown, so the cycle at which a ``scan_out`` first turns known gives the chain's length, and its first bit gives the polarity.
From that cycle on every bit of the output is compared with the sequence shifted in.

``flow/scan_shift/trace_chains.py`` traces the same chains in the netlists, through repeaters, the lockup latch and the slice macros, and counts the scan flops and the inverting repeaters on each.
The traced lengths must equal those of the floorplan check of each level, and the simulated length and polarity must equal the traced ones.
Each ``SDFHx1`` stage inverts, and both the flop counts and the inverter counts are even, so every chain passes its data true.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - inverting repeaters
     - polarity
     - lockup latch
   * - slice 0, and top 2k through slice k
     - 1,824
     - 4
     - true
     - none
   * - slice 1, and top 2k+1 through slice k
     - 1,824
     - 2
     - true
     - none
   * - top 16
     - 978
     - 0
     - true
     - none
   * - top 17
     - 978
     - 0
     - true
     - ``scan_lockup_17``, between the ``clk_reg`` and ``clk`` flops

.. code-block:: text

   PASS scan-shift-slice: scan shift: 2 chains, 2080 cycles, 512 bits checked, 1 s
   chain 16: length 978 (netlist 978), true (netlist true), 1102 bits checked, 0 mismatches
   chain 17: length 978 (netlist 978), true (netlist true), 1102 bits checked, 0 mismatches
   PASS scan-shift-top: scan shift: 18 chains, 2080 cycles, 6300 bits checked, 3 s

The fault case ``tests/cases/scan_enable_cut.py`` ties low the scan enable of scan flop 1000 of the slice netlist (``u_regfile.g_entry[25].data[10]``).
The chain's wiring is unchanged and still traces to 1,824 flops, but the shift fails:

.. code-block:: text

   chain 0: scan_out never known in 2080 cycles
   chain 1: length 1824 (netlist 1824), true (netlist true), 256 bits checked, 0 mismatches
   FAIL scan shift: 1 of 2 chains

Two further inputs were tried by hand and failed as they should.
With a polarity and a length changed in the expected values, both chains of the slice were reported.
With the scan input of one flop tied to 0, the trace stopped at ``chain 1 has 0 next elements after 585 flops``.

Reset
-----

Every input is idle and defined from time 0, and both resets fall 100 ps later, before the first edge of either clock.
``rst_n`` is low for one ``clk`` period (833 ps), from between E0 and E1 to between E1 and E2, and ``rst_reg_n`` for one ``clk_reg`` period (10 ns).
These are the minimum lengths of the interface specification (section Resets).
The control outputs of the core domain (``st_valid``, ``retry_req``, ``retry_tag``, ``retry_st_req``, ``retry_st_tag``) are checked at every ``clk`` edge from E3, and ``reg_ack`` and ``reg_rdata`` at every ``clk_reg`` edge from the first one after ``rst_reg_n`` falls.
After 300 idle cycles the testbench makes 11 register port transfers (ID, ``INJ_WB``, ``INJ_ST``, ``ERR_FIRST`` and ``CNT_EX_RETRY``), loads two registers, permutes them into a third and stores it.
Register contents are not reset, so no operation reads a register before it is loaded.
Read data, the store data and the absence of any retry are checked as well.

.. code-block:: text

   after E2: st_valid x retry_req x retry_st_req x
   PASS reset-rtl: reset: control outputs known at 1525 core and 126 register port edges, 0 s
   PASS reset-netlist: reset: control outputs known at 1525 core and 126 register port edges, 2 s

The fault case ``tests/cases/reset_st_valid_unreset.patch`` is applied to a copy of the RTL in ``build/verify`` and removes the reset of ``st_valid``.
The run fails at the first edge that the specification defines:

.. code-block:: text

   error at 2.499 ns: st_valid x retry_req 0 retry_tag 00 retry_st_req 0 retry_st_tag 00
   FAIL reset: 1 errors in 1525 core and 126 register port samples

The first version of the testbench ran four ``clk_reg`` cycles of idle inputs before the resets, and the same fault then passed.
Idle inputs that are defined flush every pipeline valid bit within four edges, so the unknown start was gone before the reset acted.
The resets now fall before the first clock edge, and the line printed after E2 shows that the outputs are still unknown there.

Run times
---------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - wall time
   * - netlists of both levels
     - written
     - 0.6 s and 1.3 s
   * - ``scan-shift-slice``
     - PASS
     - 3.2 s
   * - ``scan-shift-top``
     - PASS
     - 6.1 s
   * - ``check-scan-shift-fault``
     - fault seen
     - 3.7 s
   * - ``reset-rtl``
     - PASS
     - 0.4 s
   * - ``reset-netlist``
     - PASS
     - 4.0 s
   * - ``check-reset-fault``
     - fault seen
     - 0.7 s

Not covered
-----------

Both simulations are zero-delay, with no SDF, so clock skew and hold in shift are left to the shift mode timing of each level.
A small chain of scan flops on clock branches of different depth shifted correctly in the same simulator, which the routed netlists rely on.
No capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1) was simulated, and no flop was checked for a stuck value beyond what the shift shows.
The low and super-low threshold cells run as their regular threshold twins.
The scan targets read the floorplan checks' logs of both levels, which ``check-floorplan-slice`` and ``check-floorplan-top`` write on the placed databases, and fail when a log is missing.
The RTL run takes an unknown condition in an ``if`` as false, which can hide an unknown, and the netlist run does not.
The resets were applied once, together, at power-on.
A reset of one domain alone, in mid-traffic or in each cycle of a transfer, was not run here.
