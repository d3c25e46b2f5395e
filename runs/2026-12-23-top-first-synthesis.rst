Top first synthesis
===================

The top was synthesized with ``make synth-top`` on the RTL of this checkout, with the eight slices as black boxes and the functional constraints of the top.
Synthesis reported::

   Note: [FLOW-040] 11252 cells, 1966 of them registers, area 1634.4; the clock of 833 ps is met with 6 ps to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_xbar.x1_ix_inject$_DFF_P_/QN to u_xbar.gen_slice[7].index_error$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - kit cells, slices excluded
     - 11,244
   * - plain flops
     - 1,960
   * - reset synchronizer flops (asynchronous clear)
     - 6
   * - clock gates
     - 53
   * - SLVT share
     - 0.7%

The flop count is near the plan's estimate of 2,000.
The six flops of the three reset synchronizers map to the kit's flop with an asynchronous clear, and the four flops of the request and acknowledge synchronizers to plain flops whose names the scan swap leaves out.
The cell count is 70% of the top's estimate of 16,000 placed instances before taps, clock tree, port buffers and repair.
The latest path is the index residue check of the crossbar, whose slack is the estimate's alone, because the slices have no timing model yet.

An early sign-off run on this netlist passed the exceptions, constrained and sdc checks in both modes with a configuration in the build folder.
That configuration adds port entries for ``scan_in*`` and ``scan_out*`` in ``func`` (input and output 0.417 ns), which the top's own configuration does not have yet::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  12 of 12 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL vrf_top (not signed off): 4 passed

Not run
-------

Paths into and out of the slices, the crossings, and every layout step of the top were not run.
The netlist was not checked for equivalence.
