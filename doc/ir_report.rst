Nooksack-VRF static IR drop
===========================

Both supplies of ``vrf_top`` enter from the bump array over the block and reach the cells of the eight slices through two grids in series.
The top's grid carries the current from the M9 landings under the bumps down to the M6 supply pins of each slice, and the slice's grid carries it from those pins to its cells.
The requirement holds the static drop of each rail to 3% of the 0.70 V supply at 1.25 times the power of the peak workload, in which every clock gate is open.
The drops of the two levels add, so the design plan (section IR-drop budget) shares 1.5% at the workload's power as 1.1% for the top, from the bumps to the slice pins, and 0.4% for the slice, from its pins to its cells.
These shares are the sign-off limits of each level.

Power grid
----------

The slice has M1 and M2 rails under every row, vertical M5 straps and horizontal M6 straps.
Its M6 straps are its supply pins, 14 for each net.
The top repeats the rails and the M5 and M6 straps in its own regions, with denser M5, and adds vertical M7 straps over the whole die, a horizontal M8 mesh and an M9 landing under each core bump.
At both levels the rails reach M5 through stacked V2 to V4 vias.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - direction
     - width (um)
     - spacing (um)
     - pitch of a VDD and VSS pair (um)
     - offset (um)
   * - M1, M2
     - both
     - horizontal
     - 0.018
     -
     - every row
     -
   * - M5
     - slice
     - vertical
     - 0.120
     - 0.072
     - 2.7
     - 0.3
   * - M5
     - the top's own regions
     - vertical
     - 0.120
     - 0.072
     - 1.8
     - 0.3
   * - M6
     - slice, and the top's own regions
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - top, over the whole die
     - vertical
     - 0.544
     - 0.224
     - 2.7
     - 2.0
   * - M8
     - top
     - horizontal
     - 1.6
     - 1.0
     - 5.2
     - 1.0
   * - M9
     - top, under each core bump
     - vertical
     - 1.6
     -
     - 30 um long landing
     -

The layouts analysed below are those of release 1.1 (commit fe5cd76), whose grids are built with the same settings as release 1.0's (commit 25f2b59).

A slice's M6 pins join the top's M7 straps where the two cross on the same net, through V6 arrays at a cut pitch of 0.078 um.
Over ``u_slice_0`` the top's final layout of commit 25f2b59 holds 378 such arrays of 4 by 7 cuts for each net (counted in its DEF).
M7 meets M8 at every crossing, and each landing meets the M8 straps below it through V8 arrays at a cut pitch of 0.114 um.
The M7 straps stop 0.5 um outside the monitor's keep-out, and no supply shape or via below M8 lies in it.

Sources
-------

The bumps stand on a VDD and VSS checkerboard at a pitch of 50 um, with one row on the spine's centre line.
The top of commit 25f2b59 has 35 sites over the die, in columns at x = 26.715 um plus multiples of 50 um and rows at y = 14.750 um plus multiples of 50 um.
A landing that would run past the die edge is cut back to 1 um inside it, so every site over the die feeds the grid.

.. list-table::
   :header-rows: 1

   * - sites
     - count
     - source
   * - VDD
     - 17
     - one point on M9 at the bump's centre
   * - VSS
     - 17
     - one point on M9 at the bump's centre
   * - monitor, at (226.715 um, 114.750 um)
     - 1
     - none, because the bump belongs to the monitor's own quiet supply

The bump assignment lists every site with its net and position, and its core sites are exactly the sources of the top's sign-off configuration.
``make check-bump-assignment`` compares the two and fails on any difference.
On the checkerboard the monitor's site would be a VSS site, so its four nearest VSS bumps stand 70.7 um away on the diagonals.

The slice alone is fed over its 14 M6 pins of each net, each held at the ideal supply.

Corner and activity
-------------------

Every figure here is taken at the typical corner, at 0.70 V.
The workload is the testbench's sustained workload run (``test=workload``, seed 1, 2,885.3 ns), with ``clk`` at 0.833 ns and ``clk_reg`` at 10 ns in the functional mode.
In that run an entry's clock gate is also its write enable, so only two entries of a slice are clocked in a cycle.
For the peak workload every clock gate is opened: the gate's output and the clock tree below it take the activity of ``clk``.
In run record Drop of both levels as one grid (commit 9e3771a) that set 4,178 pins behind 96 gates in a slice and 2,231 pins behind 53 gates in the top's own logic.
The data pins of the newly clocked entries keep their workload activity.

.. list-table::
   :header-rows: 1

   * - part
     - power at the workload (mW)
     - every clock gate open (mW)
     - ratio
     - run
   * - one slice
     - 3.113 (release 1.0: 4.379)
     - 10.805 (12.616)
     - 3.471 (2.881)
     - run record Release 1.1, commit fe5cd76
   * - the top's own cells
     - 13.175 (13.346)
     - 14.161 (14.381)
     - 1.075 (1.078)
     - run record Release 1.1, commit fe5cd76
   * - whole block
     - 38.082 (48.382)
     - 100.599 (115.313)
     - 2.642 (2.383)
     - run record Release 1.1, commit fe5cd76

Release 1.1 holds the D pins of idle register file entries still, which lowered the workload's power more than the opened clocks' share, so the ratio rose while both powers fell.

The workload figures equal those of the sign-off power check of the same layouts.

Method
------

Sign-off solves each level alone at the workload's power and holds it to that level's share.
In the top's solution each slice is one block whose supply pins are tied to one node, charged with the slice's power.

The case with every gate open is solved by ``make power-gates-open``.
For each level it takes the layout, parasitics and workload activity of the finished sign-off run, computes the power of each instance at the workload and with every gate open, and solves VDD and VSS with that power on each instance.
The top charges each slice with the slice's power of the same case and is fed at a 1.6 um square on M9 at each core bump.
Static drop is linear in the load current, so each solution is multiplied by 1.25.

Two figures are then held to 3% on each rail:

* the sum, which adds for each slice copy the top's drop at that copy's supply pins to the slice's worst drop, and takes the top's own cells alone,
* the one grid, in which each slice block is replaced by the slice's cells and its supply wiring from M1 to the M6 straps, moved to the block's place and orientation, and every instance draws the power that its own level's solution gave it.

The one grid has 1,897,609 supply terminals per net (run record Release 1.1, commit fe5cd76).
At the workload the solver must agree with sign-off within 10%, and a figure is scaled up by the ratio where the solver reads lower.

The layer resistances are sign-off's: 1.268 ohm a square on M1, 0.401 on M7 and 17.2 ohm a cut on V1 to V3.
The kit's RC table stops at M7, so M8 and M9 take M7's 0.401 ohm a square.
The kit's extraction rules give 0.338 and 0.356, at which the drop reads about 4% lower (run record Drop by location at the all-gates-open power, commit 3c749e2).

Results
-------

At the workload each level meets its share on both rails.

.. list-table::
   :header-rows: 1

   * - level and rail
     - drop
     - share
     - worst point
     - run
   * - slice VDD
     - 0.125% (0.88 mV), release 1.0 0.166%
     - 0.4%
     - ``clkbuf_leaf_8_clk`` (30.996, 74.250)
     - run record Release 1.1, commit fe5cd76
   * - slice VSS
     - 0.151% (1.06 mV), release 1.0 0.195%
     - 0.4%
     - ``u_ex_d_gate.u_icg`` (27.702, 73.980)
     - run record Release 1.1, commit fe5cd76
   * - top VDD
     - 0.690% (4.83 mV), release 1.0 0.763%
     - 1.1%
     - ``clkbuf_leaf_12__02913_`` (6.642, 215.730)
     - run record Release 1.1, commit fe5cd76
   * - top VSS
     - 0.506% (3.54 mV), release 1.0 0.628%
     - 1.1%
     - ``clkbuf_leaf_2_clock_tap_3_net`` (215.298, 93.960)
     - run record Release 1.1, commit fe5cd76

These are the sign-off figures.
The solver reads the same on the slice's rails, 0.691% on the top's VDD and 0.512% on its VSS (ratios 0.999 and 0.988), within the 10% allowed (run record Release 1.1, commit fe5cd76).

At 1.25 times the all-gates-open power both figures meet the 3% on both rails.
All figures in this table come from run record Release 1.1, commit fe5cd76, and release 1.0's (commit 25f2b59) follow in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - slice, worst instance
     - 0.227%, ``regfile_spine2_buffer`` (38.826, 26.190) [0.402%]
     - 0.232%, ``u_ex_d_gate.u_icg`` (27.702, 73.980) [0.470%]
   * - top, worst own cell
     - 1.514%, ``clkbuf_leaf_12__02913_`` (6.642, 215.730) [1.649%]
     - 1.315%, ``clkbuf_leaf_2_clock_tap_3_net`` (215.298, 93.960) [1.479%]
   * - top, at the pins of the worst slice
     - 1.405%, ``u_slice_4`` [1.613%]
     - 1.362%, ``u_slice_6`` [1.571%]
   * - sum
     - 1.631%, ``u_slice_4`` [2.016%]
     - 1.594%, ``u_slice_6`` [2.041%]
   * - one grid
     - 1.420% (7.95 mV before the factor), top cells [1.652%]
     - 1.560% (8.73 mV before the factor), ``u_slice_2`` [1.891%]
   * - limit
     - 3%
     - 3%

The held figure is the larger one, 1.631% on VDD, which leaves 1.37 points of the 3% (release 1.0 held 2.041% on VSS).
The slice's drop at 1.25 times the opened power is 0.23% on each rail, inside its workload share, where release 1.0's exceeded it at 0.47%.

The one-grid solution was not run at the workload, so no one-grid figure exists there.

Release 1.2 at 1.3 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a grade at 1.3 GHz on new layouts, and the drop is held at that clock, where the power is highest.
The figures below come from the sign-off runs of grade 1300 on the layouts of commit 976f0bc and ``make power-gates-open`` on them (run record Release 1.2). The release run of grade 1300, from a clean clone of commit b279458, rebuilt the same layouts and gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - slice at the workload (sign-off)
     - 0.178%
     - 0.165%
   * - top at the workload (sign-off)
     - 0.736%
     - 0.540%
   * - slice at 1.25 times the all-gates-open power
     - 0.270%, ``regfile_spine4_buffer``
     - 0.230%, ``_03680__half0_buffer``
   * - top's own cells, same
     - 1.597%, ``rebuffer1770`` (12.069, 208.170)
     - 1.411%, ``clkbuf_leaf_0__02921_`` (213.570, 135.000)
   * - sum
     - 1.777%, ``u_slice_4``
     - 1.698%, ``u_slice_6``
   * - one grid
     - 1.515%, top cells
     - 1.694%, ``u_slice_2``
   * - limit
     - 3%
     - 3%

With every clock gate open the slice draws 11.631 mW, the top's own cells 15.027 mW and the block 108.074 mW at 1.3 GHz.
The held figure is 1.777% on VDD, 0.15 points above release 1.1's at 1.2 GHz, and leaves 1.22 points of the 3%.

Worst points
------------

In release 1.0 the worst points of every slice were the register file's clock gates and leaf buffers just west of the slice's centre, where the gated clocks of all entries switch once every gate is open.
In release 1.1 the entry gates stand in a column at the rows' centres and drive only two buffers each, and the worst points moved to a spine buffer of that column (VDD) and a stage clock gate in the north half (VSS), at about half release 1.0's drop.
The one grid finds the same cells in each copy, and its worst VSS points lie in ``u_slice_2`` and ``u_slice_6``.

The top's own VDD point is a clock leaf buffer in the north-west corner of the die.
The nearest VDD bumps stand 55 um and 70 um from it, so its current crosses the upper mesh into the corner.
The top's own VSS point is a clock buffer beside the keep-out, which has no straps below M8 and whose bump is no VSS source.
At the slice pins the drop lies in the upper grid, which carries the bumps' current across to the slices.

A study that made one group of layers ideal in turn shows where the resistance lies.
It was run on the layouts before the slice was resized, at 1.25 times the all-gates-open power, and gives the share of each group rather than a figure of the current layouts.

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - slice, worst VDD, VSS
     - top at the pins of ``u_slice_6``, VDD, VSS
     - run
   * - none
     - 0.538%, 0.556%
     - 1.63%, 1.66%
     - run record Drop by location at the all-gates-open power, commit 3c749e2
   * - M1, M2 and V1 (cell rails)
     - 0.181%, 0.185%
     - 1.53%, 1.47%
     - run record Drop by location at the all-gates-open power, commit 3c749e2
   * - M5, V5 and M6
     - 0.420%, 0.413%
     - 0.57%, 0.50%
     - run record Drop by location at the all-gates-open power, commit 3c749e2
   * - V8, M8 and M9
     - not applicable
     - 0.30%, 0.21%
     - run record Drop by location at the all-gates-open power, commit 3c749e2

Where margin is wanted, the slice gains most from its rails under the register file's clock leaves, and the top from denser M8, which takes no signal tracks because no signal is routed above M7.

Drop maps
---------

Each map shows the drop of one rail at 1.25 times the all-gates-open power, as the worst drop in each 1.08 um square, on a scale from 0 to 2% of 0.70 V (``make drop-maps``, from the solutions of release 1.2 at 1.3 GHz, run record Release 1.2, layouts of commit 976f0bc).
The top's map labels each slice with the drop at its pins, and every map outlines the keep-out.

.. image:: images/drop_slice_VDD.png
   :alt: static drop of the slice's VDD rail

.. image:: images/drop_slice_VSS.png
   :alt: static drop of the slice's VSS rail

.. image:: images/drop_top_VDD.png
   :alt: static drop of the top's VDD rail

.. image:: images/drop_top_VSS.png
   :alt: static drop of the top's VSS rail

.. image:: images/drop_flat_VDD.png
   :alt: static drop of VDD over both levels as one grid

.. image:: images/drop_flat_VSS.png
   :alt: static drop of VSS over both levels as one grid

Not analysed
------------

Only static drop was solved.
Dynamic drop, with the switching of the clock tree in time and the decoupling of the cells and grid, was not analysed.
Electromigration was not analysed, because the kit's technology LEF gives no current limits for any layer or via.
Only the typical corner was solved, and the slow and fast corners were not.
With every gate open only clock activity is raised, and glitch power is left out, because the activity comes from a simulation without cell delays.
The one grid was solved only with every gate open, with one power for each instance, and not at the workload.
