LEF read-back by the router
===========================

The LEF abstracts of both levels were read back by the router, each as a macro in a small wrapper die with one port for each of its signal pins, and routed to those ports.
Every signal pin of both abstracts was reached, no violation was left and no net was open.
The check is ``make check-views-route`` in ``flow/views_route.mk``, and ``make check-views-route-fault`` runs its fault cases.

The views read were release 1.0's (layouts of commit 25f2b59), as copied to ``build/views`` and equal to the committed ``views/vrf_slice.lef`` and ``views/vrf_top.lef``, with the scripts of commit 4def346 and the new files uncommitted.
The build folder held the views alone, so both targets were run as ``make -f Makefile -f flow/views_route.mk -o build/views/vrf_slice/vrf_slice.lef -o build/views/vrf_top/vrf_top.lef TARGET``, which keeps make from rebuilding the layouts behind the two LEF files.
The router ran on 3 threads.

Wrapper
-------

The wrapper netlist is written from the LEF's pin list by ``flow/views/lef_wrapper.py``, one port for each signal pin, wired to the macro's instance ``u_block``.
Supply pins are left unconnected, because the chip's grid reaches them and the check covers signal access only.

The die is the macro with a 10 um margin on each side, rounded up to whole sites and rows.
The macro is placed at a whole multiple of the site size and of the pitches of its pin layers, as the top places its slices, so that its pins land on the die's tracks, which come from the kit's track script.
That grid is 0.432 um by 0.270 um for the slice (M5 pins) and 0.108 um by 2.160 um for the top (M4 and M3 pins).
The slice is checked in R0 and MX, the two orientations in which the top places it, and the top in R0.
The ports are placed on the die edge by the pin placer, on M4 and M5 for the slice and on M4 and M3 for the top, and both levels are routed on M2 to M7, the top's signal layers.

The check stops on any of the following:

* a pin shape whose centre line lies on no track of its layer,
* a pin access error, or a signal pin with no preferred access point,
* a global or detailed routing run that stops,
* any violation left by the detailed router, or found by a separate rule check of the routed wrapper, or any line of that check's report that it cannot read,
* any net that is not one piece of metal holding both its macro pin and its port, read from the stored wires and pin shapes.

Results
-------

Route times are wall clock on 3 threads, from each run's own log under ``build/views/route``.

.. list-table::
   :header-rows: 1

   * - run
     - signal pins
     - pin layers
     - access points
     - pins with a preferred access point
     - global route
     - detailed route
     - violations left, rule check
     - nets in one piece
   * - ``vrf_slice.R0``
     - 251
     - M5
     - 1,004
     - 251
     - 0.1 s
     - 0.5 s
     - 0, 0
     - 251
   * - ``vrf_slice.MX``
     - 251
     - M5
     - 1,004
     - 251
     - 0.1 s
     - 0.7 s
     - 0, 0
     - 251
   * - ``vrf_top.R0``
     - 713
     - M4, M3
     - 2,024
     - 713
     - 0.6 s
     - 1.5 s
     - 0, 0
     - 713

All three runs together took 5.8 s of wall time in ``make check-views-route``, and the fault cases 1.9 s.
An earlier run of the same target on the same inputs took 4.2 s, with the top's detailed route at 1.0 s, because other jobs shared the machine.
The largest run, the top, peaked at 210 MB.

Each run ends with its own summary, as in the top's:

.. code-block:: text

   die 373.518 by 251.100 um, macro at (10.044, 10.800) in R0, placed on a 0.108 by 2.160 um grid
   pins off their layer's tracks: 0
   access points: 2024, with a preferred one on 713 of 713 signal pins
   violations left by the router: 0
   violations found by the rule check: 0
   nets routed in one piece: 713, open or not routed: 0
   route check passed: 713 signal pins reached

The detailed router cleared its own violations in every run.
The slice's first pass left 86 cut spacing violations on V4 and V5 in R0 and 80 in MX, cleared after 7 passes in R0 and 9 in MX, where the router restarted once.
The top's first pass left 227, cut spacing on V3 and V4 and 6 metal faults on M4, cleared after 7 passes with one restart.
In the one net looked at (``ld_data[3]`` of the slice), the pin placer had put the port one track beside the pin, and the wire jogged over M3 and M4 next to the macro.
Those faults lie in the wrapper's margin and say nothing about the abstracts.
The routed wire came to 2,585 um with 524 vias at the slice and 7,304 um with 2,684 vias at the top, about 10 um a net, which is the margin.
The router's warnings were that the macro has no Liberty cell (none is read), that global routing had no timing, and that the two supply pins of the macro are on no net, as intended.

Fault cases
-----------

Each case was run through the same scripts and stopped with the lines below.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - where it stopped
   * - pin off its track
     - slice LEF with ``clk`` moved 0.024 um east, half an M5 pitch (``tests/cases/lef_pin_moved.py``)
     - ``FAIL pin clk off the M5 tracks at x = 47.844 um``, and the detailed router stopped with no access point for ``u_block/clk``
   * - pin under the obstruction
     - top LEF with ``st_valid`` moved 1 um west, into the die
     - pin access stopped with no access point for ``u_block/st_valid``, and nothing was routed
   * - damaged route
     - the routed slice wrapper with the ``clk`` port moved 2 um along the edge, the wire of ``rst`` removed and an obstruction over the first wire of ``ld_data[3]`` (``tests/cases/route_check_damaged.tcl``)
     - ``FAIL net clk is open: 2 pieces of metal, port clk apart from pin clk``, ``FAIL net rst is not routed`` and ``FAIL 6 violations in the routed wrapper``
   * - rule report in another form
     - ``tests/cases/route_drc_unparsed.rpt``
     - ``FAIL unparsed line in route_drc_unparsed.rpt``

The six violations of the damaged route are the short, four end-of-line faults beside the obstruction and one off-grid fault on the moved port.
The wrapper script was also run once by hand on a slice LEF without ``ld_data[5]`` and stopped on the gap in the bus. That case is not in the make target.

Note that for the pin off its track the router's pin access step found access points all the same (1,003 in all, with a preferred one on every pin), and only detailed routing refused the pin.
The track check therefore does not rest on the pin access step alone.

Limits
------

* Each pin is reached from outside the macro, straight across an empty margin. Routes over the block (the top's M7 over the slices, or a chip's M8 and M9 over the top) and access among a chip's own cells are not checked.
* The supply pins are not routed or checked here.
* The track check assumes the kit's track offsets. A chip with other track origins must place the blocks on its own grid.
* ``make views`` itself was not run, because the build folder holds no layouts and the views' rules would have started the whole flow. The Makefile needs ``-include flow/views_route.mk`` after ``-include flow/views.mk`` for ``make views`` and ``make check-views-fault`` to run the check.
