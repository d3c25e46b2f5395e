Top clock tree and repair
=========================

This run builds the top's clock tree, repairs timing after it and judges each stage at SS and FF in both modes, one session for each mode and corner.
It ran ``make cts-top repair-top`` with four threads on the slice views written at 23:13 from the slice's filled database.
Figures at this stage use placement estimates of the wires, with clock wires priced at M5.

Tree
----

``clk`` enters at the spine centre on the west edge and runs through four ``BUFx12f`` trunk buffers, 43 um apart and without loads, to a root buffer at the die's centre line.
From the root an H of matched arms feeds four column taps, one in the middle of each column of slices.
The bar of the H runs 4 um below the monitor keep-out, so no arm has to pass round it.
Every sink of ``clk`` moves to the tap of its column (6, 56, 65 and 15 sinks, clock gates included), and the tree builder then builds below the four tap nets, with the trunk and the H held as they are.

The builder balances the top's registers against the slice clock pins plus the slice's clock tree path from its Liberty view.
The script reads the slice's insertion delay from the same view, as the midpoint of its early and late clock tree paths at the slew seen at the pins (172.2 ps at SS), and measures the offset that is left:

.. code-block:: text

   registers after the slice pins plus insertion: 7.3 ps
   slice pin delay cell 1 would leave -39.9 ps

A delay cell at each slice pin would overshoot, so none was kept.

``clk_reg`` gets its own tree of 58 sinks from the south edge.
In ``shift`` both clocks are timed as one, so the root of that tree is delayed by 15 ``BUFx2`` cells to within about 50 ps of the core registers.
A full match was tried first: the delay cells gain faster than the tree at FF, ``clk_reg`` then lay late at FF, and hold repair put five cells on ``scan_in[17]``, whose first flop is on ``clk_reg``, which broke its 100 ps functional budget (-10.7 ps).
The lead of 60 ps at SS (``TOP_CLOCK_PORT_LEAD``) keeps that pin free of hold cells.

.. code-block:: text

   slice_insertion_ps 172.2
   slice_pin_mean_ps 328.3
   register_mean_ps 507.8
   register_range_ps 504.1 520.3
   register_offset_ps 7.3
   clk_reg_mean_ps 460.5

Repair
------

Repair first ran in one session per mode: ``func`` for setup and hold, then ``shift`` for hold.
The hold cells of the second session lengthened paths that the first had closed, so setup at SS ended at -10.7 ps on ``scan_in[17]`` after repair, and at global route at -4.0 ps on the register port crossing from ``access_addr`` to ``read_hold`` (a ``set_max_delay`` of 833 ps), which carried five hold cells for ``shift``.
Repair now times both modes at both corners in one session (two modes, four scenes), so a hold cell for ``shift`` is weighed against ``func`` setup at once.

A second fault was in the port budgets.
They count from the register nearest the mean clock arrival, which the constraints pick when they are read.
Read before the wires were priced, that register lay up to 25 ps off the mean once they were, and the sessions judged the same path 7 to 25 ps apart.
Sign-off reads its SDC after extraction, so every repair and judging session now reads the constraints again once the wires are priced.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold at FF, func (ps)
     - hold at FF, shift (ps)
     - cells
   * - tree
     - -111.5
     - -208.5
     - -51.6
     - -51.6
     - 18,758
   * - repair, one mode a session (earlier floorplan and slice views)
     - -10.7
     - -10.7
     - 8.4
     - 8.4
     - 17,761
   * - repair, both modes in one session
     - 10.1
     - 0.0
     - 7.5
     - 7.5
     - 17,727

The failing paths before repair were the distribution of ``rd2_addr`` from the west end to slices 3 and 7 and the functional path of ``st_valid``, whose inverter drove 22 fF with a 345 ps slew.
Hold before repair failed on the inputs (``ld_data`` at -51.6 ps at FF), because their minimum input delay is 0 from the mean arrival and the 5% derates act on a latency of about 290 ps at FF.

Not checked
-----------

The offset above rests on the slice's Liberty view, and flat timing of the routed top is in the record of the top's routing.
The figures of this record are of the placement whose port registers had lost their regions (see the record of the top's scan and placement), and the rerun with the regions kept is in the record of the top's routing.
The port registers' spread against their mean is measured here by the flow's own script, not by sign-off.
