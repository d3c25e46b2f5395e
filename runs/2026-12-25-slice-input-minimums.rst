Minimum input budgets of the slice
==================================

The slice's constraints give every input a minimum delay of 0 ps from the mean clock arrival at the slice's registers, in both modes.
Its hold repair therefore pads each input whose capture register is clocked late within the slice, although in the top the same input arrives through a lane of 100 um or more and needs no padding.
The design plan (lever 3 of release 1.2) raises those minimums to the earliest arrival that the top's layout gives, less a margin, in both modes' constraints and in the slice configuration's port entries.

Hold cells behind the slice's inputs
------------------------------------

The slice of commit 8278c8e has 369 hold cells, and 236 of them sit on paths from its input pins (counted along buffer chains from each input in the final netlist, ``build/vrf_top/flat/vrf_slice.v``).
Over eight slices that is 1,888 cells.

.. list-table:: hold cells behind each group of inputs, one slice
   :header-rows: 1

   * - inputs
     - hold cells
   * - ``xbar_data``
     - 80
   * - ``ld_data``
     - 64
   * - ``ex_vd``, ``ex_imm``, ``ex_kind``
     - 30
   * - ``rd0_addr``, ``rd1_addr``, ``rd2_addr``
     - 32
   * - ``ld_vd``, ``inj_*``, ``scan_in``
     - 19
   * - others
     - 11

Earliest arrivals in the top
----------------------------

``flow/top/slice_input_arrivals.tcl`` (``make slice-input-arrivals``) reads the flat netlists and parasitics of both levels at FF and gives, for each group of slice inputs, the earliest arrival over the eight slices, counted from the mean clock arrival at that slice's own registers, as the slice's constraints count it.
Both modes give the same figures, because these paths start at the top's registers, which are clocked alike in both modes.

.. list-table:: earliest arrival at FF, commit 8278c8e (ps)
   :header-rows: 1

   * - inputs
     - earliest
     - pin
   * - ``rd?_addr*``
     - 37.3
     - ``u_slice_0/rd2_addr[5]``
   * - ``xbar_data*``
     - 40.8
     - ``u_slice_5/xbar_data[37]``
   * - ``rst``
     - 50.4
     - ``u_slice_1/rst``
   * - ``ex_*``
     - 51.3
     - ``u_slice_0/ex_vd[0]``
   * - ``ld_*``
     - 53.9
     - ``u_slice_0/ld_data[2]``
   * - ``rd?_en``
     - 54.0
     - ``u_slice_0/rd1_en``
   * - ``inj_*``
     - 75.8
     - ``u_slice_1/inj_sa``

With a margin of 15 ps the slice could take minimum input budgets of 22 to 60 ps.

Why the budgets stay at 0 ps
----------------------------

The slice's limits at both grades, which the specification locks, hold every input and output to ``input_ns = [0.0, 4.0]`` in the shift mode (entry ``*``), and sign-off reads the first figure as the largest minimum the shift constraints may give.
A later entry of the slice configuration may only tighten it.
A minimum above 0 ps in the shift constraints therefore fails the slice's ``sdc`` check at sign-off, and a raised minimum in the functional constraints alone gains nothing, because the repair then pads the same inputs for the shift mode.
The minimum budgets were therefore not raised, and the 1,888 hold cells stay.
The plan's lever needs a shift entry in the slice's locked limits that allows a minimum above 0 ps on the inputs that the top drives.

Correction
----------

The section above is wrong about where the ``*`` entry lies.
The locked limits of ``vrf_slice`` and ``vrf_slice_1300`` hold no port entry at all.
The ``*`` entry of the shift mode with ``input_ns = [0.0, 4.0]``, and the functional entries with a first figure of 0.0, are in the slice's own configuration, which the project sets, so nothing locked barred raised minimums.
The error was found by reading both limits files for release 1.3, and the minimums are raised there (record Hold trace of release 1.2, record Release 1.3).

Delay cells
-----------

The kit's delay cells (``HB*xp67``) are among the thin cells that the flow bars at every step (``*xp*_ASAP7*``, as the kit's own flow does, to keep pin access clear), so hold is padded with ``BUFx2`` and larger buffers at both levels.
