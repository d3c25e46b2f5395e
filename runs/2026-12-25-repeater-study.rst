Repeaters for the top's long lanes
==================================

At 769.2 ps the lanes between the west decode registers, the slices and the east store registers set the top's margin.
The repair steps drive them with BUFx2 and BUFx3 cells bunched near their ends, so a lane of 300 um runs most of its length as one or two bare stretches of wire.
This record measures what a repeated line on M4 and M6 can do in the kit, lists the lanes of release 1.1's top (fe5cd76) against it, and rebuffers the store and load data lanes of a copy.

Study of a repeated line
------------------------

``make repeater-study`` (``flow/study/repeaters.tcl``, summary ``flow/study/repeaters.py``) places chains of 12 equal buffers at a fixed pitch, prices the wires by ``set_wire_rc -layer`` and ``estimate_parasitics -placement``, and times them at SS with the 5% late derate of the top's constraints.
Stages 4 to 10 are measured, and the summary refuses a chain whose stage delay changes by more than 0.5 ps along them.
A third row, ``estimate``, uses the kit's mean signal wire (32.3 ohm/um, 0.173 fF/um), which is what the flow's placement estimate and the lane report below price every lane with.
M4 is 20.3 ohm/um and 0.189 fF/um, M6 11.9 ohm/um and 0.176 fF/um.
Vias are not counted.

.. list-table:: Best pitch of each cell, slew under the kit's 320 ps (build/study/repeaters.txt)
   :header-rows: 1

   * - cell
     - M4 pitch (um), ps/mm
     - M6 pitch (um), ps/mm
     - estimate pitch (um), ps/mm
     - input slew at best (ps, M4)
     - input cap (fF), leakage (nW/mm, M4)
   * - BUFx2 R
     - 150, 1348
     - 200, 1154
     - 150, 1385
     - 263
     - 0.51, 6.3
   * - BUFx4 R
     - 200, 1080
     - 200, 880
     - 150, 1178
     - 261
     - 0.51, 8.3
   * - BUFx6f R
     - 120, 784
     - 200, 632
     - 100, 878
     - 106
     - 1.12, 23.6
   * - BUFx8 R
     - 150, 869
     - 200, 675
     - 120, 1006
     - 135
     - 0.80, 22.0
   * - BUFx12f R
     - 120, 692
     - 150, 530
     - 100, 822
     - 93
     - 2.18, 47.2
   * - BUFx16f R
     - 120, 727
     - 200, 552
     - 120, 869
     - 89
     - 2.18, 58.9
   * - BUFx6f L
     - 120, 625
     - 150, 491
     - 80, 716
     - 98
     - 1.16, 160.8
   * - BUFx12f L
     - 120, 574
     - 150, 434
     - 80, 680
     - 89
     - 2.26, 322.5
   * - BUFx6f SL
     - 100, 550
     - 150, 431
     - 80, 627
     - 71
     - 1.20, 1230
   * - BUFx12f SL
     - 100, 510
     - 120, 384
     - 80, 607
     - 66
     - 2.34, 2460

BUFx12f is the fastest cell at every threshold and BUFx6f follows it within about 15%.
The curves are flat near the optimum (BUFx12f RVT on M4 is 721 ps/mm at 80 um and 735 at 200 um), so a pitch of 100 um loses little on either layer.
The small cells reach their best at 200 um on M6, the end of the range studied, so their true optimum lies further out.
LVT gains about 17% over RVT and SLVT about 26%, at 7 and 52 times the leakage per mm.
The full tables by pitch, with the slew at each, are in ``build/study/repeaters.txt``.

Lanes of release 1.1
--------------------

``make lane-report`` (``flow/top/lane_report.tcl`` and ``.py``) reads a copy of release 1.1's ``4_2_repair.odb`` with the grade 1300 constraints and placement parasitics.
From every slice input it walks back through buffers and inverters to the first other cell, and from every ``st_data`` pin forward to the store register, and keeps lanes of 100 um or more (798 of 1,280).
Length is the sum of Manhattan hops between the lane's pins, delay is the arrival at the far pin less that at the near one, and gain is that delay less the length at the study's best rate on the ``estimate`` wire.

.. list-table:: Longest lane of each main class (build/study/lanes/lanes.txt)
   :header-rows: 1

   * - class
     - lanes
     - length (um)
     - cells
     - delay (ps)
     - worst slack (ps)
     - gain R, L, SL (ps)
   * - ``ld_vd``
     - 56
     - 412
     - 8.7
     - 412
     - 16.1
     - 73, 132, 162
   * - ``ex_vd``
     - 42
     - 383
     - 7.5
     - 449
     - -23.8
     - 134, 189, 217
   * - ``ld_data``
     - 191
     - 370
     - 5.9
     - 439
     - 14.1
     - 135, 187, 214
   * - ``rd0_addr``
     - 42
     - 362
     - 7.0
     - 369
     - 41.9
     - 72, 123, 150
   * - ``rd1_addr``
     - 42
     - 347
     - 6.5
     - 337
     - 67.6
     - 51, 101, 126
   * - ``rd2_addr``
     - 42
     - 341
     - 7.6
     - 413
     - 32.8
     - 133, 181, 206
   * - ``st_data``
     - 187
     - 333
     - 4.6
     - 330
     - 55.3
     - 57, 104, 128

The lanes run at 1,160 to 1,370 ps/mm against 822 for BUFx12f RVT.
The median hop is 11 to 28 um, because most buffers stand within a few um of each other and leave hops of 60 to 220 um between them.
The D lane (``u_decode.rd1_addr[4]`` to ``u_slice_7/rd1_addr[4]``) is 340.5 um with 9 cells, the longest hop 74.1 um, and 392.1 ps.
The store lane of ``u_slice_5/st_data[11]`` is 230.3 um, and the slice pin drives its first 217.6 um bare before a BUFx3 and three BUFx2 by the register.
The gains are upper bounds, because the study's line neither starts at the lane's own gate nor forks to a second slice, and the read address and execute lanes fork to two slices.
The store lanes leave out the slice's own output arc, which the bare wire slows (below).

Rebuffered copy
---------------

``make lane-repeaters`` (``flow/top/lane_repeaters.tcl``) takes the 378 ``st_data`` and ``ld_data`` lanes, which never fork, removes their 1,781 buffers by name, moves their inverters to the driver, and inserts repeaters at an even pitch along an L from driver to sink, the first at the driver, then legalizes.
It was run on the copy at grade 1300 with placement parasitics.

.. list-table:: Grade 1300, SS, placement parasitics (build/study/lanes/lane_repeaters_*.log)
   :header-rows: 1

   * - 
     - release 1.1
     - BUFx12f R, 100 um
     - BUFx12f SL, 80 um
   * - worst of the 378 lanes (ps)
     - 14.1
     - 62.8
     - 171.5
   * - store read ``u_slice_5/st_data[11]`` at its register (ps)
     - 81.5
     - 285.3
     - 334.6
   * - D lane ``u_slice_7/rd1_addr[4]`` (ps)
     - 67.6
     - 67.6
     - 67.6
   * - design WNS, TNS (ps)
     - -26.6, -183.4
     - -26.7, -183.6
     - -26.7, -183.6
   * - cells removed, added
     - 
     - 1,781, 1,021
     - 1,781, 1,217

The store read gains more than its lane's bound, because the slice's output arc no longer drives 218 um of wire: the arrival at the slice pin falls from 843.9 to 757.2 ps, and the lane after it from 291.8 to 168.8 ps.
The design's worst path lies outside these lanes and is unchanged.

Not done or not checked
-----------------------

- The read address and execute lanes, which hold the D path, were not rebuffered, because they fork to two slices.
- Hold, slew and capacitance of the rebuffered copy were not checked, and neither global routing nor extraction was run on it. The removed buffers may include cells that held hold margin at FF.
- Flat timing through the slices was not rerun, so the flat slacks of the D path and the store read are not updated.
- The study prices a straight line on one layer without vias or coupling, and the lane lengths are pin-to-pin Manhattan hops, not routes.
- Fault cases ran for the study (``make repeater-study-fault``: an unsettled chain and a cut table are refused) and for the lane report (``make lane-report-fault``: no 5 mm lane, and a lane whose hops and cells disagree, are refused). The rebuffering script's own checks (empty list, unremoved buffer, unknown probe) have no fault case yet.
