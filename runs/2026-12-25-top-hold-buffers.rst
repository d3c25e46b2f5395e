Hold cells of the top
=====================

The routed top of release 1.0 carries 2,299 hold cells, which draw 0.845 mW at the workload (sum of the ``hold*`` rows of the release sign-off's per-instance power table).
Repair after the tree added 1,768 of them, repair on the global routes 518 and the routed repair 13, by the instance names of ``4_2_repair.def``, ``5_1_grt.def`` and ``5_2_route.def`` of release 1.0.
This record traces each chain of hold cells to the path it serves, splits the shortfall of each class into clock skew, derate, budget and data delay, and records one change of the tree that was built and not taken.

Method
------

``flow/top/hold_sources.tcl`` reads ``5_3_fill.odb``, extracted with the flow's rules, in the four scenes that repair uses and with the repair's input hold margin of 15 ps, and ``flow/top/hold_sources.py`` sorts the result.
Each chain of hold cells is followed from its first cell to the pins it feeds, and the worst early path through each of those pins is read at FF in both modes.
A chain goes to the class of its worst sink, judged by the slack that the sink would have without the chain.
The launch clock is the early arrival at the launching register, and the capture clock the late arrival at the capturing one, both derated (0.95 early, 1.05 late).
The nominal skew divides the derates out again, so it is the part of the gap that a better balanced tree could remove.
For a port the launch is the port edge: the early arrival at the reference register of the port's constraints plus the minimum input delay (0 ps, less the 15 ps repair margin on the core ports).
The same script was run on release 1.0's ``4_1_cts.odb`` with placement parasitics, which is what repair saw, to list the endpoints under the repair's 5 ps margin.
The scripts were run by hand with the repair stage's settings on release 1.0's builds and on the rebuilt top; ``make hold-sources-top`` now runs the same two steps on ``build/vrf_top``.

Where the cells sit
-------------------

.. list-table:: Release 1.0 routed top, hold cells by class, FF (ps)
   :header-rows: 1

   * - class
     - cells (repair, global route, routed)
     - launch or port edge
     - capture
     - nominal skew
     - own data delay
     - hold cell delay
   * - west port inputs (``op_bus``, ``ld_*``)
     - 1,750 (1,594, 155, 1)
     - 236.9 (edge)
     - 278.5
     - 0.0
     - 14.3
     - 75.9
   * - scan hops (``u_xbar`` 84, ``u_collector`` 61, ``u_regbank`` 22, ``u_decode`` 15, others 5)
     - 187 (60, 119, 8)
     - 253.0 to 255.8
     - 286.3 to 294.3
     - 10.1 to 14.0
     - 34.5 to 43.4
     - 19.3 to 24.9
   * - collector and register port registers
     - 112 (16, 96, 0)
     - 255.6
     - 293.4
     - 10.3
     - 60.7
     - 17.7
   * - ``clk_reg`` to ``clk`` in shift
     - 80 (30, 50, 0)
     - 218.7
     - 293.8
     - 49.6
     - 105.2
     - 63.6
   * - slice outputs to crossbar and store registers
     - 78 (0, 78, 0)
     - 157.5 (slice pin)
     - 293.1
     - see below
     - 166.4
     - 15.8
   * - register port inputs (``reg_*``)
     - 45 (43, 2, 0)
     - 222.6 (edge)
     - 251.9
     - 0.0
     - 17.9
     - 36.5
   * - reset pins and synchronizers
     - 24 (22, 2, 0)
     - 235.3 (edge)
     - 289.0
     - -
     - 35.1
     - 63.5
   * - outputs, ``scan_en``, chain 17 with its lockup latch, ``scan_in``
     - 23 (3, 16, 4)
     - -
     - -
     - -
     - -
     - -

Before repair (release 1.0 ``4_1_cts.odb``) 401 endpoints lay under the 5 ps margin at FF, and the west port inputs and scan hops fail alike in both modes:

.. list-table:: Endpoints under the repair margin before repair, FF (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
     - launch or port edge
     - capture
     - nominal skew
     - data delay
   * - west port inputs
     - 323
     - -62.0
     - 251.9 (edge)
     - 297.7
     - 2.6
     - 9.8
   * - ``clk_reg`` to ``clk`` in shift
     - 27
     - -18.3
     - 218.4
     - 305.9
     - 61.5
     - 97.3
   * - register port inputs
     - 20
     - -35.2
     - 222.5 (edge)
     - 252.5
     - 0.0
     - 18.7
   * - scan hops
     - 23
     - -15.2
     - 266.1 to 267.9
     - 305.4 to 309.2
     - 8.9 to 14.4
     - 35.3 to 39.0
   * - reset pins (``rst_reg_n``, ``rst_n``) in shift
     - 6
     - -94.1
     - 232.1 (edge)
     - 295.5
     - -
     - 43.3
   * - chain 17 (``scan_in[17]``), ``scan_en``
     - 2
     - -11.5, -6.8
     - -
     - -
     - -
     - -

The nominal skew of a port class is 0 by construction where the reference register sits at the class's own arrival.
For the west port inputs the reference (266.9 ps early, 280.9 ps nominal) and the capture registers (297.7 ps late, 283.5 ps nominal) differ by 2.6 ps before repair and by nothing after routing.

Why
---

West port inputs.
The shortfall of about 62 ps at FF per port bit is made of the derates on two unshared clock paths of about 280 ps each (28 ps, for the reference register of a port constraint gets no reconvergence credit), the hold uncertainty (8 ps), the library hold time (5 to 7 ps), the repair's input margin (15 ps) and its hold margin (5 ps), against an own data delay of 10 to 14 ps (the input buffer and a short wire, which the port columns keep short).
The tree balances these registers already: the clock gate step of the tree puts ``u_gate_a_ld`` and ``u_gate_a_st`` one level up, and at FF their registers stand 8.3 ps and 12.3 ps before the mean in the tree's estimate.
No arrival difference is left for the tree to remove on this class, and moving the registers earlier still would spend the port register spread (33.4 ps of 41.7 ps at SS in release 1.0's sign-off) and the ``ld_`` input setup.
The chains also carry about 30 ps more than the routed top needs (34.8 ps of slack in the repair's own scenes, where it aims at 5 ps), because the cells repaired at placement grow slower once routed and global route pads 155 more.

Scan hops, collector and register port registers.
These are short paths by nature (clock to output and a neighbour's wire, 35 to 60 ps), and the capture register lies 9 to 14 ps later than the launch register nominally.
For example ``u_xbar.x1_ix_byte[3]`` hangs directly on ``u_gate_x1`` (an ``ICGx2`` with no buffer after it) while ``u_xbar.gen_slice[2].x1_source[1]`` sits one leaf buffer below ``u_gate_capture``, 39.2 ps apart after derate and 14.5 ps of reconvergence credit.
The whole top spreads about 26 ps at FF (254.3 ps to 280.7 ps in the flow's routed report), so this skew lies inside the tree's own balance.
Of these 299 cells, 215 were added at global route, where the repair pads endpoints that meet hold only narrowly.

``clk_reg`` to ``clk`` in shift.
The ``clk_reg`` tree is delayed at its root until its registers stand within ``TOP_CLOCK_PORT_LEAD`` (60 ps) of the core registers at SS in the tree's estimate.
That leaves them 49.4 ps early of the ``clk`` registers at FF in the estimate (235.7 ps against 285.1 ps nominal) and 34.2 ps in the routed top.
The paths from ``clk_reg`` into ``clk`` pay that lead, and it is the one arrival difference among these classes that the tree can remove.
The paths the other way (``u_regport.read_hold`` to ``reg_rdata``, ``scan_en`` into ``clk_reg`` flops) held +40.6 ps at FF before repair.

Slice outputs.
The slice pins arrive at 183.8 ps nominal at FF, and with the slice's insertion from its FF view (99.5 ps) the slice registers sit about 2 ps before the top's register mean, so the balance of the two levels is not a cause.
All 78 cells came from the padding at global route, on paths with 50 ps of slack after routing.

Register port and reset pins.
These are budgets against ``clk_reg``'s reference register with 0 ps minimum delay, and, for ``rst_reg_n`` into the ``clk`` domain's handshake reset synchronizer in shift, the ``clk_reg`` lead as well (-94.1 ps before repair).

Tree change tried
-----------------

The lead was cut from 60 ps to 40 ps, which gives the ``clk_reg`` root one more delay cell (15 against 14, about 23 ps at SS), split the difference between the two directions of the crossing.
Repair alone was first screened on copies of release 1.0's placement in scratch folders:

.. list-table:: Repair after the tree, hold cells by lead
   :header-rows: 1

   * - ``TOP_CLOCK_PORT_LEAD``
     - delay cells
     - hold cells at repair
     - ``clk_reg`` to ``clk``
     - ``clk`` to ``clk_reg``
   * - 60 (release 1.0)
     - 14
     - 1,768
     - 30
     - 0
   * - 40
     - 15
     - 1,758
     - 21
     - 1
   * - 20
     - 16
     - 1,802
     - 12
     - 31

A tree skew limit of 10 ps in place of 20 ps (``TOP_CLOCK_MAX_SKEW``) built the same tree and gave the same 1,758 cells, so the tree builder was not bound by it.
The lead of 40 ps was then built from the tree stage through fill with ``make -o build/vrf_top/3_place.odb fill-top THREADS=4``.

.. list-table:: Routed top, release 1.0 against lead 40 ps (flow reports of ``5_3_fill``)
   :header-rows: 1

   * - figure
     - release 1.0
     - lead 40 ps
   * - hold cells (repair, global route, routed)
     - 2,299 (1,768, 518, 13)
     - 2,429 (1,758, 595, 76)
   * - cells (filler, tap and decap aside)
     - 21,736
     - 21,834
   * - setup ``func`` SS, FF
     - +26.6, +202.4 ps
     - +23.7, +200.4 ps
   * - setup ``shift`` SS, FF
     - +4,446.4, +4,747.1 ps
     - +4,402.1, +4,726.1 ps
   * - hold, both modes, SS, FF
     - +21.4, +8.5 ps
     - +24.7, +8.9 ps
   * - port registers from the mean, SS, FF
     - 34.2, 16.2 ps
     - 29.8, 13.8 ps
   * - ``clk`` mean after ``clk_reg`` mean, SS, FF
     - 27.8, 34.2 ps
     - 7.1, 23.6 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

By class the change did what it was meant to on its own crossing and lost it the other way:

.. list-table:: Hold cells by class that moved, release 1.0 against lead 40 ps
   :header-rows: 1

   * - class
     - release 1.0
     - lead 40 ps
   * - ``clk_reg`` to ``clk`` in shift
     - 80 (30, 50, 0)
     - 65 (21, 44, 0)
   * - ``clk`` to ``clk_reg`` in shift
     - 0
     - 66 (1, 0, 65)
   * - west port inputs
     - 1,750 (1,594, 155, 1)
     - 1,889 (1,591, 298, 0)

The ``clk`` tree lands about 15 ps earlier at FF once routed than the tree's estimate, and ``clk_reg``'s does not move, so the lead that the tree set on the estimate shrinks after routing.
The routed repair then found the ``clk`` to ``clk_reg`` paths short and added 65 cells on them.
The west port inputs, whose tree did not change, took 143 more cells at global route, so the padding there varies by more than the change can save.
The lead stays at 60 ps in ``flow/top.mk``.

Release 1.1
-----------

``make hold-sources-top`` on release 1.1's routed top (commit fe5cd76) counts 2,612 hold cells (1,969 after the tree, 636 at global route, 7 routed), against 2,299 in release 1.0.
The west port inputs hold 2,115 of them (1,750 in release 1.0), with the port edge at 241.2 ps, the capture at 287.6 ps, 14.0 ps of own data delay and 38.2 ps of slack left after routing.
The tree step moved the gates of ``u_gate_a_ex`` and ``u_gate_a_st`` one level up, and kept ``u_gate_a_ld``, which holds 263 of the 321 west port registers, because one level up would have put its registers 51.4 ps from the mean against the 30 ps that the step allows.
Release 1.0 had moved ``u_gate_a_ld`` and ``u_gate_a_st`` instead, so the 365 more cells on the west ports follow from the tree step's choice and not from a new skew.
Trying the gate with the most port registers first was tried on the same placement and gave the same choice, so the order was left as it was.
The global-route repair now adds no buffers in its setup pass (run record Release 1.1), and its hold pass added 632 cells.
The top's own cells draw 13.175 mW at the workload, 0.930 mW of it in hold cells (run record Power at the workload).

Not fixed, and why
------------------

* West port inputs (1,750 cells): set by the port budget, the derate on the unshared clock latency and the repair margins, not by skew.
  The levers are the repair's input hold margin, the padding at global route and the tree's latency, none of which is a balance of the tree, and none was tried here.
* Scan hops and the spine registers (299 cells): their nominal skew of 9 to 14 ps lies within the tree's spread, and a tighter skew limit did not change the tree.
* ``clk_reg`` lead: a fixed lead measured at SS on the estimate cannot hold both directions once routed.
  A step that places the ``clk_reg`` delay by the FF corner after routing, or a finer delay cell than ``BUFx2``, would be needed.
* Padding at global route (518 cells in release 1.0, 595 in the variant) on endpoints that already meet hold.

Not checked
-----------

* No sign-off was run on the lead 40 ps layout, so its figures are the flow's own.
* The top's own power at the workload was not measured for the rebuilt layout.
  The sign-off's activity names the repair and tree buffers of release 1.0, and a rebuilt layout reuses those names for other nets, so the activity had to be carried onto each such buffer from its driver.
  A session that did so on the DEF of each layout, filler cells included, was stopped without a result (after 35 minutes on release 1.0's layout), and the script was not kept.
  At release 1.0's 0.37 uW per hold cell, the 130 more cells of the variant come to about 0.05 mW, an estimate only.
* The split of a chain shared by two classes follows its worst sink alone, and the derate split assumes that every clock path is derated as a whole (no reconvergence credit is split out of the nominal skew).
