Release 1.1 at 769.2 ps
=======================

Release 1.1's layouts (fe5cd76, signed off at 833.3 ps) were timed with the constraints of speed grade 1300 before any change to RTL or flow.
Nothing was rebuilt.
The layouts and the flat netlists and parasitics are release 1.1's own build (``build/vrf_slice``, ``build/vrf_top`` and ``build/vrf_top/flat`` of the release run, kept as a read-only copy).
The constraints are those of commit 9801217, which takes the period and the top's port budgets from ``GRADE``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - sign-off, slice
     - ``signoff run signoff/vrf_slice_1300.toml --only timing -j 4`` with its own ``--out``
   * - sign-off, top, reset pins from the reference register
     - ``signoff run signoff/vrf_top_1300.toml --only timing -j 6``, constraints of 9801217 except the reset pins, which still took the ``clk_reg`` mean arrival as their launch
   * - sign-off, top
     - the same with the constraints of 9801217
   * - flat classes
     - ``make flat-classes`` at both grades (``flow/top/flat_classes.tcl`` and ``.py``), one session for each grade, mode and corner, on release 1.1's flat netlists and parasitics
   * - sign-off classes
     - ``flow/top/signoff_classes.py`` on the sign-off run's timing facts

Sign-off at 769.2 ps
--------------------

.. list-table:: figures in ps
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - worst setup path
   * - slice
     - +1.6
     - +13.1
     - ``u_shift_unit.byte_shift_s1[1]`` to ``shift_s2[38]``, the shift unit's second stage
   * - top, reset pins from the reference register
     - -28.8, and the slice view's minimum period -7.1 on every ``u_slice_*/clk``
     - +6.6
     - ``rst_reg_n`` to ``u_regport.u_port_reset_sync.stage1``
   * - top
     - -1.3, and the same minimum period miss
     - +6.6
     - ``u_slice_0/st_data[30]`` to ``u_store_path.gen_slice[0].data[30]``

The slice's own worst path is in the shift unit, not in the read select.
Its read select paths meet by +10.0 ps (``rd1_addr_d[4]`` to ``rd1_data[13]``) and +19.9 ps (``rd2_addr_d[2]`` to ``st_data[0]``).
The top reads the slice's minimum period, 776.3 ps, from the slice's Liberty view, which takes it from the slice's internal paths.
The top's port registers lie 28.3 ps from their mean at SS, within 38.5 ps.

Worst sign-off slack of each class of the top at SS (``func``):

.. list-table::
   :header-rows: 1

   * - class
     - setup
     - path
   * - ``ld_`` inputs
     - -0.7
     - ``ld_data[60]`` to ``u_decode.lane_ld_data[60]``
   * - store read
     - -1.3
     - ``u_slice_0/st_data[30]`` to ``u_store_path.gen_slice[0].data[30]``
   * - D, decode registers to slice inputs
     - +3.5
     - ``u_decode.lane_ld_data[125]`` to ``u_slice_3/ld_data[29]``
   * - collector
     - +12.9
     - ``u_collector.c_wb[5]`` to ``u_collector.retry_req``
   * - ``op_bus`` inputs
     - +33.8
     - ``op_bus[45]`` to ``u_decode.ld_vd[5]``
   * - register port, crossings
     - +67.3
     - ``u_regport.access_addr[0]`` to ``u_regport.read_hold[6]``
   * - ``retry_`` and ``st_`` outputs
     - +134.0, +187.1
     -
   * - X2, X1, check results
     - +175.7, +250.6, +273.1
     -

Flat timing by class
--------------------

Each row is the worst path of its class in flat timing, with both levels' netlists and parasitics.
Launch and capture are the clock arrivals at the launching and capturing register (for a port, the mean arrival that its budget counts from), reconvergence credit is the timer's, unshared derate is the derate on the two clock paths after their last common pin, and hold cells are those of the hold repairs on the data path.
All figures in ps.

.. list-table:: setup at SS, ``func``, 769.2 ps
   :header-rows: 1

   * - class
     - slack
     - launch
     - capture
     - credit
     - unshared derate
     - cells (count)
     - wires
     - hold cells (ps)
   * - slice internal
     - -7.1
     - 516.6
     - 442.5
     - 56.1
     - 8.9
     - 693.4 (14)
     - 2.1
     - 0
   * - store read
     - -6.9
     - 531.2
     - 451.7
     - 25.6
     - 30.7
     - 621.2 (12)
     - 46.7
     - 0
   * - D
     - -0.4
     - 505.0
     - 452.9
     - 25.6
     - 29.5
     - 643.6 (15)
     - 42.0
     - 1 (47.4)
   * - ``ld_`` inputs
     - +4.4
     - 528.5
     - 450.5
     - 0
     - 30.5
     - 258.3 (8)
     - 3.5
     - 7 (215.9)
   * - ``op_bus`` inputs
     - +37.4
     - 528.5
     - 457.2
     - 0
     - 30.9
     - 298.0 (8)
     - 4.2
     - 7 (263.5)
   * - scan outputs
     - +54.8
     - 528.2
     -
     - 25.6
     -
     - 504.7 (10)
     - 36.1
     - 0
   * - crossing ``clk_reg`` to ``clk``
     - +60.9
     - 0
     -
     - 0
     -
     - 645.8 (13)
     - 14.7
     - 2 (67.3)
   * - retry outputs
     - +83.5
     - 531.4
     -
     - 32.3
     -
     - 190.0 (4)
     - 2.5
     - 1 (45.2)
   * - X2
     - +179.3
     - 544.1
     - 444.7
     - 32.3
     - 25.8
     - 453.8 (8)
     - 11.0
     - 2 (67.7)
   * - slice reset
     - +214.1
     - 539.2
     - 449.8
     - 32.3
     - 25.9
     - 418.3 (7)
     - 17.0
     - 1 (57.6)
   * - X1
     - +254.1
     - 519.7
     - 465.6
     - 32.3
     - 25.8
     - 421.4 (6)
     - 13.3
     - 0
   * - check results
     - +266.0
     - 518.2
     - 465.6
     - 32.3
     - 25.7
     - 396.7 (7)
     - 16.5
     - 0
   * - reset pins, from the pin
     - +468.5
     - 0
     -
     - 0
     -
     - 291.3 (12)
     - 3.1
     - 11 (274.9)
   * - reset pins, from the reference register (before)
     - -34.1
     - 505.9
     -
     - 0
     -
     - 291.3 (12)
     - 3.1
     - 11 (274.9)

Hold at FF is met in every class in both modes.
The worst is +7.3 ps on the scan hop ``u_decode.ld_vd[1]`` to ``ld_vd[6]``, then +14.0 inside a slice and +28.1 on the scan inputs.
The ``ld_`` inputs keep +39.8 ps of hold at FF behind 6 hold cells (74.9 ps at FF), and D +55.3.
At 833.3 ps the same session gives setup +57.0 ps inside the slice, +57.2 on the store read, +63.7 on D and +36.1 on the ``ld_`` inputs.

Causes
------

Slice internal.
The slice's own sign-off leaves +1.6 ps on the shift unit, and the same path is 8.7 ps worse in flat timing, where the capture register's clock comes through a different leaf and the slice's clock pin is driven by the top's tree.
The slice's repair worked to a setup margin of 10 ps at 833.3 ps, so nothing was spent on these paths.
The slice's Liberty view carries the same shortfall to the top as a minimum period of 776.3 ps.

Store read and D.
Both run the length of a lane: the store read from slices 0 and 4 to the east store registers, D from the west decode registers to slices 3 and 7.
Cells are 621 and 644 ps of the path, most of them the repair's BUFx2 and BUFx3 spaced unevenly along 300 um (record Repeaters for the top's long lanes).
The capture register is clocked 52 to 80 ps before the launching one at SS, because the top's registers and the slices' registers sit at different depths of the tree.
Reconvergence credit returns 25.6 ps, and about 30 ps of derate stays on the unshared clock paths.

``ld_`` inputs.
The port's capture registers are clocked 78 ps before the mean arrival that the budget counts from at SS, and each input carries 6 to 7 hold cells, 216 ps of its cells at SS.
At FF the same registers are clocked 34 ps after the mean, because their clock passes more wire than the mean register's, and wire does not speed up at FF.
Hold at FF leaves +39.8 ps, so most of those cells are needed for hold at FF, and they cost about three times their FF delay at SS.

Reset pins.
The top's constraints gave ``rst_n`` and ``rst_reg_n`` an input delay of 0 from the mean clock arrival of their clock, so their bound of one core period started 505.9 ps late, at the ``clk_reg`` registers' mean arrival, and only 263 ps of it remained for the pin's 11 hold cells and input buffer.
The pins are asynchronous to both clocks, and no register launches them, so the bound now counts from the pin (commit 9801217).
The 11 hold cells on ``rst_reg_n`` serve the shift mode, where the pin reaches ``clk`` registers and is timed from the ``clk_reg`` mean arrival, about 75 ps before theirs at FF.

Against the plan's estimates
----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - plan's estimate at 769.2 ps
     - measured
   * - slice internal, flat
     - about -10 ps, in the read select
     - -7.1 ps, in the shift unit; the read select is +10.0 at the slice's sign-off
   * - top, every class
     - about -34 ps
     - -34.1 ps on the reset pins (from the reference register), -6.9 store read and -0.4 D in flat timing
   * - ``ld_`` inputs
     - about -1 ps
     - +4.4 flat, -0.7 at sign-off
   * - ``op_bus`` inputs
     - about +7 ps
     - +37.4 flat, +33.8 at sign-off
   * - X1, X2, check results, collector
     - above +32 ps
     - +179.3 and more flat, +12.9 on the collector at sign-off

What each change is for
-----------------------

* The reset pins are bounded from the pin (constraints, 9801217).
* The slice is repaired at 769.2 ps to a setup margin of 20 ps, which covers the 8.7 ps that flat timing loses inside it.
* The top is repaired at 769.2 ps.
  Its routed repair works to a margin of 20 ps, which covers the store read, D and ``ld_`` shortfalls in size if the lanes' cells can be sized up.
* The lanes' repeaters, the clock gradient and the hold cells on the ``ld_`` inputs are the levers that remain if the rebuilt top does not meet these classes.
