Slice first placement
=====================

The slice was placed with ``make place-slice``, which runs the floorplan, power grid, pin plan, scan flop swap and placement stages in turn and saves an ODB and a DEF after each.
The floorplan is a square core sized for 52% utilization of cells and taps, with the netlist counted at its scan flop area and grown by 6% for the repair and clock buffers still to come.
Timing-driven global placement is followed by stitching of the two scan chains by location, a buffer on every port, electrical repair and detailed placement.
Timing is with ideal clocks at SS, with the 5% derate and the locked uncertainty of the functional constraints.

The first placement, at 64 entries, had no port buffers.
Its output ports were driven straight from their registers, at up to 246 ps of slew on ``st_data[27]``, and its outer inputs missed hold by up to 9.4 ps with one cell to their register.
The placement stage then got ``buffer_ports``, and the package was set to 80 entries, which is the placement that the rest of this record describes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 64 entries, no port buffers
     - 80 entries, port buffers
   * - setup WNS, ``func`` at SS
     - +76.2 ps
     - +50.5 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS
     - -9.4 ps
     - +5.5 ps
   * - cells, taps excluded
     - 12,203
     - 14,765
   * - taps
     - 734
     - 812
   * - cell and tap area
     - 2,216.9 um2
     - 2,690.4 um2
   * - core
     - 65.9 um by 66.4 um
     - 72.4 um by 72.9 um
   * - utilisation
     - 51.1%
     - 51.0%
   * - SLVT share
     - 2.8%
     - 3.2%
   * - scan chains
     - 1,504 and 1,504 flops
     - 1,824 and 1,824 flops
   * - global placement overflow
     - 0.099
     - 0.099

At 80 entries the placed cells are 3,648 scan flops (SDFH), 96 clock gates (ICG), 1,055 buffers (248 of them at the ports), 1,155 inverters, 34 full adders, 8,776 other logic cells (AND, OR, AO, OA and the like) and one tie cell.
Synthesis gave 13,236 cells for the same RTL.

Worst paths
-----------

No path fails at placement.
The worst setup paths at 80 entries belong to three stages, and none of them needs a change to the RTL.

.. list-table::
   :header-rows: 1

   * - path
     - stage
     - slack
   * - ``amount_r`` to ``u_shift_unit.staying_s1``
     - first shift stage: crossing mask and residue of the bits that stay in each byte
     - +50.5 ps
   * - ``st_data`` to ``chk_st``
     - the store check, one stage after R
     - +56.9 ps
   * - ``u_shift_unit.rotate_s1`` to ``shift_s2``
     - second shift stage
     - +61.6 ps

The shift path arrives at 715.6 ps against 766.1 ps required.
It is the one that the clock tree's skew will reach first, and it has about 6% of the period in hand.

Checks
------

``check_setup`` was clean for both modes, and no constraint matched nothing.
``check_placement``, the supply pin check and ``check_power_grid`` on VDD and VSS passed.
``make check-faults-slice`` then ran each check once on a faulty input, and each stopped its run with its own message:

.. list-table::
   :header-rows: 1

   * - faulty input
     - message
   * - constraints without the ``chk_*`` output delays
     - ``check_setup found unconstrained or unclocked points``
   * - a port pattern that matches nothing
     - ``[WARNING STA-0366] port 'xbar_bus*' not found``
   * - one flop moved onto another
     - ``[ERROR DPL-0033] detailed placement checks failed``
   * - a cell's VDD pin left off its net
     - ``1 supply pins are not connected``
   * - a cell lifted half a row off its rails
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``
   * - one AND gate of the placed netlist made an OR
     - ``Verdict: NOT-EQUIVALENT (exit 1)``

The placed netlist at 80 entries was proved equal to the RTL by the equivalence checker with ``scan_en`` held at 0 and the scan outputs left out::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... inputs held at constants: scan_en=0

Two runs of the placement stage gave the same DEF and netlist byte for byte, and touching every source without changing it redid no stage.

The early sign-off run (``signoff run signoff/vrf_slice.toml --early build/vrf_slice/3_place.def``) passed lock, taps, exceptions and constrained, and failed sdc, because the slice's configuration has no port entries yet::

   FAIL  sdc          12 of 20 items passed
         fail input_delay/func: ex_amt_src, ex_imm[0], ex_imm[1] and 85 more: no [[timing.port]] gives input_ns

The same run with the slice's budgets added as port entries (input 0.46 ns on the read, execute, injection and load ports, 0.25 ns on ``rst``, 0.2 ns on ``xbar_data``, output 0.2 ns on ``rd0_data`` and ``rd1_data``, 0.35 ns on ``chk_*``, 0.46 ns on ``st_data``, 0.417 ns on the scan pins in ``func``, 4.0 ns on every port in ``shift``, with the ``BUFx4_ASAP7_75t_R`` driver and 4 fF) passed every early check::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL vrf_slice (not signed off): 5 passed

Not run
-------

No clock tree, timing or hold repair, routing or IR analysis was run.
The power grid keeps its straps at 5.4 um on M5 and M6, and its drop is unchecked.
The shift mode was checked for constraints only and not timed.
The scan chains were not simulated.
