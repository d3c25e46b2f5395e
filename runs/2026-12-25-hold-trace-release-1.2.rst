Hold trace of release 1.2
=========================

Release 1.2 (commit b279458, layouts of 976f0bc) carries 2,619 hold cells in the top and 369 in each slice.
This trace of its routed layouts gives every hold cell one class, splits the shortfall that each class's chains close into its parts at FF in both modes, and compares the flow's routed figure with sign-off, flat timing and the repair's own estimates.
It is the reason for every change of release 1.3.

How the trace is made
---------------------

``make hold-sources-top`` and ``make hold-sources-slice`` time the routed layout of a level on extracted wires with both modes at FF as scenes, in the level's own constraints (``flow/top/hold_sources.tcl``, ``flow/slice/hold_sources.tcl``, both on ``flow/hold/trace.tcl``).
A chain of hold cells is followed from its first cell to the pins it feeds, and the chain goes to the class of the sink with the least slack once the chain's own delay is taken out, so each cell counts once.
For each chain and scene ``flow/hold/hold_sources.py --split`` gives the nominal skew between capture and launch clocks (an input's launch is the early arrival at the reference register of its constraints), the derate on both, the reconvergence credit, the uncertainty, the library hold time and the data delay without the chain.
Their sum is the shortfall that the chain must close, the repair adds its margin, and what the chain gives beyond both is left over above the aim.
Classes of the slice's inputs are named by input group.

``make hold-estimates-top`` and ``make hold-estimates-slice`` time the same routed netlist again with the placement estimate and the global-route estimate, and ``make flat-endpoints`` lists every early endpoint under 60 ps in flat timing at FF.
``flow/hold/offsets.py`` sets these beside the flow's routed figure and sign-off's timing facts (``timing/MODE/FF/sta.tsv`` of the grade-1300 runs) endpoint by endpoint.

The top
-------

.. list-table:: hold cells of the top by class, and the stage that inserted them
   :header-rows: 1

   * - class
     - chains
     - cells
     - after the tree
     - global route
     - routed
   * - west ports (``op_bus``, ``ld_*``)
     - 328
     - 2,099
     - 2,017
     - 82
     - 0
   * - ``clk_reg`` to ``clk`` crossings
     - 30
     - 91
     - 40
     - 51
     - 0
   * - scan hops, collector
     - 39
     - 83
     - 35
     - 43
     - 5
   * - collector registers
     - 49
     - 72
     - 17
     - 55
     - 0
   * - register port inputs
     - 22
     - 53
     - 46
     - 5
     - 2
   * - scan hops, permute
     - 30
     - 36
     - 6
     - 29
     - 1
   * - ``clk`` to ``clk_reg`` crossings
     - 18
     - 32
     - 0
     - 0
     - 32
   * - slice outputs into the permute and store path
     - 42
     - 45
     - 0
     - 45
     - 0
   * - resets (``rst_n``, ``rst_reg_n``)
     - 4
     - 19
     - 16
     - 3
     - 0
   * - other registers, outputs and scan hops
     - 65
     - 89
     - 26
     - 58
     - 5
   * - all
     - 627
     - 2,619
     - 2,203
     - 371
     - 45

.. list-table:: the shortfall of the top's main classes at FF (ps, mean over chains; func and shift give the same figures for these)
   :header-rows: 1

   * - class
     - nominal skew
     - derate
     - credit
     - uncertainty
     - library hold
     - data
     - shortfall
     - repair margin
     - chain
     - above the aim
   * - west ports
     - 11.6
     - 26.8
     - 0.0
     - 8.0
     - 6.0
     - 13.5
     - 38.9
     - 20.0
     - 84.0
     - 25.1
   * - collector scan hops
     - 11.6
     - 26.8
     - 18.2
     - 8.0
     - 8.1
     - 39.4
     - -3.1
     - 5.0
     - 32.1
     - 30.2
   * - collector registers
     - 10.7
     - 26.9
     - 21.8
     - 8.0
     - 4.7
     - 59.6
     - -31.0
     - 5.0
     - 27.2
     - 53.2
   * - register port inputs
     - 5.4
     - 23.2
     - 0.0
     - 8.0
     - 0.6
     - 17.8
     - 19.4
     - 5.0
     - 37.9
     - 13.5
   * - slice outputs into the permute
     - 106.4
     - 21.8
     - 19.8
     - 8.0
     - 4.3
     - 158.2
     - -37.6
     - 5.0
     - 13.2
     - 45.7
   * - ``clk_reg`` to ``clk`` (shift)
     - 46.5
     - 24.9
     - 0.0
     - 8.0
     - 5.3
     - 92.8
     - -8.1
     - 5.0
     - 77.8
     - 80.9

Two causes stand out.
The west ports need 38.9 ps plus the repair's 20 ps (5 ps hold margin and 15 ps input margin), and their chains give 25.1 ps more than that.
Every other class but the register port inputs needs no chain at all once routed (shortfall at or below zero), and most of those cells went in on global routes.

Where the chains overshoot
--------------------------

Timed in the repair's own view right after it ran (``4_2_repair.odb``, placement estimate), the west port chains already ended 10.7 to 31.5 ps above their 20 ps aim (median 17.5 ps), and no chain ended on it.
The repair aims the ends that miss its margin some way past it and also pads ends that meet the margin narrowly, unless it is told otherwise.
On global routes it found two ends under the margin and still inserted 358 buffers (``5_1_grt.log``), which is where the classes with no shortfall got their cells.

.. code-block:: text

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
       final |     234 |     358 |            0 |    +0.1% |   7.554 |   0.000 | u_decode.lane_ld_data\[100\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 358 hold buffers.

Offsets between the readings
----------------------------

On the same routed netlist, for the endpoints under 40 ps in the flow (offset = the flow's slack less the other's):

.. list-table:: top, largest offset by class group at FF (ps; both modes alike)
   :header-rows: 1

   * - classes
     - sign-off
     - flat timing
     - placement estimate
     - global-route estimate
   * - west ports (24 endpoints)
     - 1.1
     - 1.7
     - 4.9 mean, 7.1 largest
     - -2.6 mean, -0.2 largest
   * - chain inputs, reset, scan enable
     - 1.8
     - 1.7
     - -1.0
     - -2.5
   * - scan hops, registers and outputs (about 2,100 endpoints)
     - 2.6
     - 0.3
     - 7.1 largest, 2.4 at the 95th percentile
     - 7.3 largest, 3.4 at the 95th percentile

.. list-table:: slice, largest offset by class group at FF (ps)
   :header-rows: 1

   * - classes
     - sign-off
     - flat timing
     - placement estimate
     - global-route estimate
   * - inputs
     - 1.9
     - no input endpoint under 60 ps flat, apart from 4 of ``xbar_data`` (-43.5)
     - 7.3 largest
     - 6.2 largest, 3.8 at the 95th percentile
   * - scan hops and registers (about 3,600 endpoints)
     - 2.6
     - 0.1
     - 5.9 largest, 3.1 at the 95th percentile
     - 6.0 largest, 2.5 at the 95th percentile

Sign-off and flat timing read at most 2.6 ps less than the flow's routed figure.
The estimates before routing differ from it by up to 7 ps either way.

The west ports at SS
--------------------

Timed at SS as well (``HOLD_SCENES="func_ss func_ff"``), the west port chains need 41.3 ps there against 38.9 ps at FF, while the same chains give 157.4 ps at SS and 84.0 ps at FF, so FF binds them.

Port-column clocking
--------------------

The capture registers of ``ld_*`` and ``op_bus`` (the worst sinks of the 328 west port chains), in the top's own constraints, against the reference register of the port budgets:

.. list-table:: capture clock of the west port registers against the budget's reference (ps, mean)
   :header-rows: 1

   * - corner
     - nominal skew
     - derate, both clocks
   * - FF
     - 11.6
     - 26.8
   * - SS
     - 19.5
     - 48.5

The nominal swing between the corners is 7.9 ps, under the 16 ps at which the plan would move these registers' clock, so their clock stays as it is.

The slice
---------

.. list-table:: hold cells of one slice by class (release 1.2, margin 15 ps)
   :header-rows: 1

   * - class
     - chains
     - cells
     - nominal skew
     - derate
     - shortfall
     - chain
     - above the aim
   * - scan hops
     - 128
     - 133
     - 8.9
     - 10.3
     - -7.1
     - 17.4
     - 9.5
   * - ``xbar_data``
     - 40
     - 80
     - 5.1
     - 10.3
     - 12.9
     - 29.6
     - 1.7
   * - ``ld_*``
     - 39
     - 71
     - 3.6
     - 10.3
     - 9.7
     - 26.6
     - 1.8
   * - ``ex_*``
     - 17
     - 33
     - 4.5
     - 10.3
     - 11.8
     - 29.4
     - 2.6
   * - ``rd?_addr``
     - 21
     - 32
     - 4.9
     - 10.3
     - 9.7
     - 30.9
     - 6.2
   * - ``inj_*``
     - 7
     - 14
     - 5.7
     - 10.4
     - 13.2
     - 30.7
     - 2.5
   * - ``scan_in``
     - 2
     - 4
     - 4.9
     - 10.3
     - 17.5
     - 33.4
     - 0.8
   * - ``rst``
     - 1
     - 2
     - 3.5
     - 10.3
     - 9.1
     - 26.2
     - 2.1
   * - all
     - 255
     - 369
     -
     -
     -
     -
     -

Uncertainty is 8 ps and the library hold time 1.7 to 7.4 ps in every class.
The inputs that the top's registers drive hold 232 cells, and ``scan_in`` 4, the 236 of the record Minimum input budgets of the slice.
Their shortfall comes from the minimum input delay of 0 ps, and the slice's 15 ps margin doubles it.
The scan hops need nothing once routed, and their 133 cells come from the 15 ps margin alone.

Earliest arrivals at the slice's inputs
---------------------------------------

``make slice-input-arrivals`` on release 1.2's flat netlists and parasitics at FF (both modes give the same figures):

.. list-table:: earliest arrival over the eight slices (ps)
   :header-rows: 1

   * - inputs
     - from the early mean
     - from the midway mean
     - pin
     - driven by
   * - ``rd?_en``
     - 55.3
     - 35.6
     - ``u_slice_0/rd0_en``
     - top registers
   * - ``rd?_addr*``
     - 50.7
     - 31.0
     - ``u_slice_0/rd1_addr[5]``
     - top registers
   * - ``ex_*``
     - 52.5
     - 32.9
     - ``u_slice_0/ex_kind[1]``
     - top registers
   * - ``inj_*``
     - 80.8
     - 61.1
     - ``u_slice_1/inj_wb``
     - top registers
   * - ``ld_*``
     - 47.1
     - 27.4
     - ``u_slice_0/ld_data[5]``
     - top registers
   * - ``rst``
     - 57.2
     - 37.6
     - ``u_slice_1/rst``
     - top registers
   * - ``xbar_data*``
     - 44.4
     - 24.4
     - ``u_slice_5/xbar_data[22]``
     - top registers
   * - ``scan_in*``
     - 35.2
     - 15.0
     - ``u_slice_3/scan_in[0]``
     - top pins
   * - ``scan_en``
     - 32.7 (shift)
     - 13.0 (shift)
     - ``u_slice_1/scan_en``
     - top pins

The early mean is the mean early clock arrival at that slice's registers, from which the slice's hold checks count an input's minimum delay (its reference register's early arrival).
The midway mean lies 19.7 to 20.0 ps later.
``scan_mode`` is constant in both modes.

Correction to release 1.2
-------------------------

The README, the record Minimum input budgets of the slice and the closing figures of release 1.2 said that the slice's locked limits hold every input's shift minimum at 0 ps.
They do not.
The locked limits of ``vrf_slice`` and ``vrf_slice_1300`` hold no port entry at all.
The ``*`` entry of the shift mode with ``input_ns = [0.0, 4.0]``, and the functional entries with a first figure of 0.0, are in the slice's own configuration, which the project sets.
The minimums could therefore have been raised in release 1.2.
