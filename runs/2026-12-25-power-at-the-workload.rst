Power at the workload
=====================

Release 1.0 signs off a slice at 4.38 mW and the block at 48.38 mW, of which 13.35 mW are the top's own cells, all at TT with the activity of the locked bench's workload run.
Release 1.1 is to recover power in the slice's register file, and this record shows where the power of release 1.0 goes and how much setup margin the write path leaves at SS for the new W1 hit fanout.

Method
------

``make power-breakdown SLICE_SIGNOFF=DIR TOP_SIGNOFF=DIR`` (defaults ``build/signoff/vrf_slice`` and ``build/signoff/vrf_top``) reads each sign-off run's final layout, TT parasitics, port loads and per-pin activity with the TT libraries, and recomputes the power of every instance with the timer.
Every instance must match the run's own instance table to 1e-12 W, and the groups must add up to the table's total and to the sign-off report within 0.005 mW, or the target fails.
The tables are written to ``build/power/breakdown/vrf_slice.tsv`` and ``vrf_top.tsv``.
The release 1.0 figures below come from that target run on the sign-off runs of release 1.0 (commit 25f2b59), with the dump taking about 20 minutes for the slice (most of it in the flop split) and 3 minutes for the top, each on one thread.

Cells are grouped by tracing the nets:

* The clock tree is found by walking back from every flop clock pin through buffers and inverters.
  A cell with a ``CLK`` pin met on that walk is a clock gate, and the tree cells between a gate and its flops are counted below the gates.
* The slice's entry gates are the gates under ``u_regfile.g_entry[]``, and the register file flops are the flops whose nearest gate is an entry gate (3,200 of them, 40 for each of the 80 gates).
* Every other combinational cell is labelled with the endpoints it reaches forward and the sources it is reached from.
  Cells that reach the D pins of exactly one entry are its write selects, or its hit decode where they also reach its gate enable.
  Buffers and inverters that reach more than one entry are the write data and address repeaters.
  Cells whose endpoints are one read port's capture flops (``rd0_data``, ``rd1_data``, ``st_data`` and ``st_residues``) and that are fed by the register file or by that port's address are its read multiplexer.
  Shift unit and checker logic reach only the shift stage flops and the check flops.
* On the top, the lane repeaters are the buffers and inverters between the slices' read outputs and the X1 capture registers (X1), from the capture registers to the result registers and the slices' ``xbar_data`` pins (X2), into the slices' load pins (load), and from the slices' store outputs to the ``st_`` output ports (store).
  Other cells go with the module (decode, store path, collector, crossbar) that owns every register they reach.
* Hold buffers are the cells that hold repair inserted, recognized by the repair's instance names ``hold<N>`` and checked to be buffers (all are ``BUFx2`` or ``BUFx4``).
  They are counted in their own group wherever they sit.

The internal power of the flops is split by recomputing it once with the activity of the data inputs (D, SI and SE) set to zero and once with the QN output also at zero.
The clock pin's share is what is left.

The top's instance table charges nothing to its slices, because the slice's timing view has no power groups.
Sign-off counts each slice with the total of the slice run, so the top table lists the slices as one row of eight times 4.379 mW.

Slice
-----

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - switching (mW)
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - release 1.1 total (mW)
   * - clock tree above the gates
     - 50
     - 0.433
     - 0.289
     - 0.000
     - 0.722
     - 0.445
   * - clock tree below the gates
     - 224
     - 0.137
     - 0.113
     - 0.000
     - 0.250
     - 0.299
   * - entry clock gates
     - 80
     - 0.013
     - 0.133
     - 0.006
     - 0.152
     - 0.054
   * - stage clock gates
     - 16
     - 0.073
     - 0.048
     - 0.001
     - 0.122
     - 0.134
   * - register file flops
     - 3,200
     - 0.035
     - 0.587
     - 0.001
     - 0.623
     - 0.199
   * - entry write selects
     - 3,518
     - 0.178
     - 0.371
     - 0.000
     - 0.549
     - 0.056
   * - write hit decode
     - 266
     - 0.029
     - 0.008
     - 0.000
     - 0.038
     - 0.050
   * - write data and address repeaters
     - 401
     - 0.577
     - 0.078
     - 0.000
     - 0.655
     - 0.586
   * - write data logic (load residues)
     - 94
     - 0.020
     - 0.018
     - 0.000
     - 0.038
     - 0.053
   * - writeback result select
     - 69
     - 0.027
     - 0.010
     - 0.000
     - 0.036
     - 0.032
   * - read multiplexer r0
     - 1,669
     - 0.038
     - 0.025
     - 0.001
     - 0.064
     - 0.068
   * - read multiplexer r1
     - 1,326
     - 0.023
     - 0.020
     - 0.000
     - 0.044
     - 0.045
   * - read multiplexer r2
     - 1,662
     - 0.055
     - 0.031
     - 0.001
     - 0.087
     - 0.088
   * - pipeline flops
     - 448
     - 0.095
     - 0.510
     - 0.000
     - 0.605
     - 0.607
   * - shift unit
     - 587
     - 0.062
     - 0.043
     - 0.000
     - 0.105
     - 0.113
   * - checkers
     - 255
     - 0.022
     - 0.021
     - 0.000
     - 0.043
     - 0.045
   * - hold buffers
     - 601
     - 0.018
     - 0.074
     - 0.000
     - 0.093
     - 0.082
   * - rest
     - 999
     - 0.106
     - 0.047
     - 0.001
     - 0.155
     - 0.157
   * - total
     - 15,465
     - 1.941
     - 2.426
     - 0.013
     - 4.379
     - 3.113

The 91,087 fill, tap and decap cells draw nothing in the table and are left out of the count.
The internal power of the register file flops (0.587 mW) divides as follows.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - clock pin
     - 0.084
     - 0.084
   * - D, SI and SE pins
     - 0.453
     - 0.028
   * - QN output
     - 0.050
     - 0.051

Top
---

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - switching (mW)
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - release 1.1 total (mW)
   * - crossbar capture registers
     - 640
     - 0.117
     - 1.008
     - 0.000
     - 1.125
     - 1.107
   * - crossbar result registers
     - 320
     - 0.065
     - 0.539
     - 0.000
     - 0.604
     - 0.593
   * - crossbar select
     - 7,640
     - 0.401
     - 0.344
     - 0.006
     - 0.751
     - 0.751
   * - X1 lane repeaters
     - 296
     - 0.099
     - 0.042
     - 0.000
     - 0.142
     - 0.147
   * - X2 lane repeaters
     - 2,975
     - 1.353
     - 0.482
     - 0.002
     - 1.838
     - 1.770
   * - load lane repeaters
     - 1,828
     - 1.347
     - 0.779
     - 0.005
     - 2.131
     - 2.182
   * - store lane repeaters
     - 1,848
     - 0.790
     - 0.414
     - 0.004
     - 1.209
     - 1.205
   * - decode
     - 987
     - 0.309
     - 0.833
     - 0.004
     - 1.146
     - 1.130
   * - store path
     - 259
     - 0.045
     - 0.428
     - 0.000
     - 0.473
     - 0.475
   * - collector
     - 933
     - 0.016
     - 0.188
     - 0.001
     - 0.205
     - 0.204
   * - clock tree above the gates
     - 216
     - 0.536
     - 0.837
     - 0.000
     - 1.372
     - 1.275
   * - clock tree below the gates
     - 150
     - 0.466
     - 0.460
     - 0.000
     - 0.927
     - 0.876
   * - clock gates
     - 53
     - 0.246
     - 0.172
     - 0.002
     - 0.420
     - 0.381
   * - hold buffers
     - 2,299
     - 0.185
     - 0.660
     - 0.000
     - 0.845
     - 0.930
   * - rest
     - 1,292
     - 0.065
     - 0.093
     - 0.002
     - 0.160
     - 0.149
   * - top's own cells
     - 21,736
     - 6.040
     - 7.278
     - 0.028
     - 13.346
     - 13.176
   * - slices, 8 at 4.379 mW (3.113 mW in release 1.1)
     - 8
     - 15.529
     - 19.405
     - 0.101
     - 35.036
     - 24.906
   * - block
     -
     -
     -
     -
     - 48.382
     - 38.082

The decode, store path and collector rows hold those modules' registers as well as their logic.

Write path at SS
----------------

``make write-path-timing SLICE_SIGNOFF=DIR`` times the slice's final layout with the SS parasitics and the func mode's effective constraints of the sign-off run (period 0.8333 ns, setup uncertainty 25 ps, derates 0.95 early and 1.05 late, propagated clock, on-chip variation), and the sign-off's own copies of the sequential libraries.
It reports the worst path of each group to ``build/power/write_path/slack.tsv``.

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - startpoint
     - endpoint
   * - W0 sources (``ld_vd_d``, ``ld_we_d``, ``ld_data_d``, ``rst_d``) to register file D
     - 95.8
     - ``ld_vd_d[0]``
     - ``u_regfile.g_entry[35].data[34]/D``
   * - W1 sources (``vd_t``, ``ex_valid_t``, ``shift_t``, ``shift_s3``, ``xbar_t``, injection, ``rst_d``) to register file D
     - 100.8
     - ``rst_d``
     - ``u_regfile.g_entry[35].data[34]/D``
   * - W1 address and enable (``vd_t``, ``ex_valid_t``) to register file D
     - no path
     -
     -
   * - any register to the entry gate enables
     - 104.1
     - ``ld_vd_d[6]``
     - ``u_regfile.g_entry[42].u_gate.u_icg/ENA``
   * - W1 address and enable to the entry gate enables
     - 168.0
     - ``ex_valid_t``
     - ``u_regfile.g_entry[68].u_gate.u_icg/ENA``

The W0 and gate enable figures are the same as the sign-off's per-endpoint slacks for these endpoints and startpoints (0.095845 and 0.104059 ns in its SS timing facts).
The worst W1 path to a D pin starts at ``rst_d`` and runs through the W0 hit decode, because ``rst_d`` also gates W0, so it is not a W1 path in the design's sense.
In release 1.0 the W1 hit reaches only the gate enables, since the D select is driven by the W0 hit alone.

The W0 hit of release 1.0 already drives the 40 selects of its entry, through three repeaters (``rebuffer890`` to ``rebuffer892``, 226 ps at SS) and an ``AO32x1``, and leaves 95.8 ps.
The W1 hit reaches the gate enables 64 ps earlier than the W0 hit (168.0 against 104.1 ps of slack), so a W1 select tree built like the W0 one would leave an estimated 96 to 160 ps.
The new fanout therefore fits the margin, but this is an estimate from release 1.0's layout and must be confirmed by the same target on release 1.1's sign-off run.
The W1 data paths alone (``shift_s3`` and ``xbar_t`` to the D pins) were not reported separately.

On release 1.1's sign-off run (commit fe5cd76) the same target reads +91.6 ps from the W0 sources and from ``rst_d`` to the D pins, +98.8 ps from the W0 address and enable, +152.9 ps from the W1 address and enable (``vd_t[2]`` to ``g_entry[36].data[3]``), +89.7 ps from any register to the entry gate enables, +118.6 ps from the W0 address and +113.7 ps from the W1 address to them.
The W1 hit's new fanout costs nothing that shows: the worst write path lost 4.2 ps to the D pins and 14.4 ps to the gate enables, both to the new placement rather than to the select.

Where release 1.1 can save
--------------------------

The register file's write side takes 2.0 mW of the slice's 4.38 mW: 0.62 mW in its flops, 0.55 mW in the 3,518 entry write selects, 0.66 mW in the write data and address repeaters and 0.15 mW in the entry gates.
The D, SI and SE pins account for 0.45 mW of the flops' internal power, because the write data toggles at the D pins of all 80 entries while only the two written entries are clocked.
The selects and the D-pin power together (about 1.0 mW a slice, 8 mW on the block) are the targets of release 1.1, in line with the plan's expectation of most of 0.56 mW and about 0.5 mW.
The data repeaters switch for the same reason, and a select that holds the D input still when the entry is not written would cut their load toggling as well, which this breakdown cannot separate from their own switching.
The clock pins of the register file flops take only 0.08 mW, so the entry gates already do their job.
On the top, the load, X2 and store lane repeaters (5.2 mW) are the largest share of the top's own 13.35 mW and are outside the scope of release 1.1.

Release 1.1
-----------

The release 1.1 columns come from the same target on release 1.1's sign-off runs (commit fe5cd76), where the slice draws 3.113 mW and the block 38.082 mW, 13.175 mW of it in the top's own cells.
The new write select took the selects from 0.549 to 0.056 mW and the flops' data pins from 0.453 to 0.028 mW.
The register file rows and the tree above the gates took the slice's clock tree and entry gates from 1.124 to 0.798 mW, and the shorter write data wires the repeaters from 0.655 to 0.586 mW.
In the top the hold cells rose from 0.845 to 0.930 mW (2,612 cells against 2,299) and the clock tree fell from 2.299 to 2.151 mW, and the top's own cells came to 13.175 mW against 13.346 mW.
No group of release 1.1 landed in "rest" beyond its release 1.0 share (0.157 mW in the slice, 0.149 mW in the top).

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is absent from every group, as it is from sign-off.
The split of the flops' internal power assumes that the timer adds each pin's internal power independently, which the recomputation relies on and does not check.
The grouping rules were written against the release 1.0 netlists; a cell of release 1.1 that falls outside them lands in "rest", so a large "rest" there calls for a look at the rules before the figures are used.
