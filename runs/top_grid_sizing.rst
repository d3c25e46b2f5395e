Top power grid sizing
=====================

These runs set the M7 and M8 straps of the top, and fixed three faults of the first grid script.
The drop is the flow's own estimate (analyze_power_grid with a source at each core bump), not the sign-off figure.
The slice has no power run yet, so each slice is charged 6.0 mW, and the top's own cells are charged their slow-corner power at an activity of 0.2, at a supply of 0.70 V.
The figure to hold is 1.1% for the top at the workload's power (plan, section IR-drop budget).

Faults found
------------

pdngen drew the M7 straps straight through the keep-out, although M1 to M7 carry a routing blockage there (it did cut M5 and M6).
The script now splits every M7 strap 0.5 um outside the keep-out and removes any via in it below M8, and the placement summary counts what is left (``keepout_supply_shapes_below_M8 0``).

The first pin plan put the south edge pins on M5, where the top's own M5 straps run out to the die edge.
``reg_wdata[29]`` overlapped a VSS strap (194.688 to 194.712 um against 194.640 to 194.760 um).
The south edge pins are now on M3, which carries no supply.

With the slice-sized stand-in the die is 214.380 um high, and the first script gave landings only to bumps whose full 30 um landing fitted inside the die, 21 sites in place of 35.
A bump whose centre lies over the die now takes a landing cut back to 1 um inside the edge.

Sizing
------

.. list-table::
   :header-rows: 1

   * - slice stand-in, top netlist
     - total power (mW)
     - grid change
     - VDD drop
     - VSS drop
   * - planned size, stand-in
     - 52.6
     - M7 0.544 um at 10.8 um, M8 1.6 um at 10.0 um
     - 1.06%
     - 1.13%
   * - planned size, stand-in
     - 52.6
     - M8 at 5.2 um
     - 0.80%
     - 0.76%
   * - planned size, stand-in
     - 52.6
     - M7 at 5.4 um
     - 0.92%
     - 1.02%
   * - planned size, stand-in
     - 52.6
     - M7 at 5.4 um and M8 at 5.2 um (kept)
     - 0.70%
     - 0.67%
   * - slice database, stand-in
     - 53.7
     - kept grid, 21 bump sites
     - 1.31%
     - 1.55%
   * - slice database, stand-in
     - 53.5
     - kept grid, 35 bump sites
     - 0.65%
     - 0.88%
   * - slice database, synthesized
     - 54.2
     - kept grid
     - 0.77%
     - 1.00%
   * - slice database, synthesized
     - 54.2
     - M5 and M6 at 2.7 um
     - 0.75%
     - 0.90%
   * - slice database, synthesized
     - 54.2
     - M7 at 3.6 um
     - 0.84%
     - 0.94%
   * - slice database, synthesized
     - 54.2
     - M8 2.0 um at 6.0 um
     - 0.78%
     - 0.98%
   * - slice database, synthesized
     - 54.2
     - 40 um landings
     - 0.75%
     - 0.99%

The worst VSS point lies beside the keep-out, in the select logic west of it (196 um, 90 um).
The monitor's bump would have been a VSS bump, and the keep-out has no straps below M8, so the nearest VSS sources are about 71 um away.
Denser M5 and M6 straps would help most, but they take tracks from the spine's crossbar wiring, and denser M7 takes tracks from the only layer that crosses the slices.
The grid is kept as M7 0.544 um straps at 5.4 um and M8 1.6 um straps at 5.2 um, with 1.6 x 30 um landings.

Open
----

At 1.00% the VSS estimate leaves a tenth of the top's share, and it rests on an assumed slice power.
The sizing must be repeated with the slice's power from its own run and the top's activity from the workload bench.
The estimate takes each slice's power at one point of its grid, as the tool models a block, and does not cover the sign-off run's own treatment.
