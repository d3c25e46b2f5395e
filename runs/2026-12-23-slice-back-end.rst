Slice back end to GDS
=====================

The placed slice (80 entries) was taken through the clock tree, timing repair, global and detailed routing, the antenna check, filler cells and the GDS merge with ``make gds-slice``, and its views for the top were written again from the routed database with ``make views-slice``.
Every stage after the tree was judged in four sessions of its own (``func`` and ``shift``, each at SS and at FF with only that corner loaded), on the placement estimate before routing, on the global routes after global routing, and on extracted parasitics after detailed routing.
The layout was then read by the sign-off command, first in its layout, timing and deck groups and then whole, twice.

Clock tree
----------

The tree is built at SS from RVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers, with clock wires priced at M5 and a skew bound of 20 ps.
It has 243 buffers over 3,648 flops behind 96 clock gates, five levels deep, and the builder reads 12 ps of skew between the tree's own ends.
With the 5% derates the timer reads the registers 51 ps apart at SS.

The insertion delay is about 195 ps at SS on the placement estimate and 188 ps on extracted wires, against the plan's budget of 150 ps.
The clock gate and the leaf buffer behind it take about 70 ps of it, and the three buffer levels above the gates the rest.
Two other trees were built and thrown away, because neither came nearer the budget.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - insertion at SS
     - spread at SS, derated
   * - RVT buffers, default leaves (kept)
     - 243
     - 198 to 210 ps
     - 51 ps
   * - LVT buffers
     - 479
     - 176 to 187 ps
     - 39 ps
   * - RVT buffers, leaves aimed at 50 ps of slew
     - 391
     - 198 to 208 ps
     - 49 ps

The LVT tree saves about 20 ps for twice the buffers and their leakage.
The routed slice's insertion delay, 186 ps at SS by the sign-off command's extraction and 188 ps by the flow's own, therefore replaces the 150 ps budget, and the top's tree target moves by about 36 ps.

Timing repair
-------------

After the tree the constraints are read again with the tree built, so that the port budgets count from the mean clock arrival.
Repair then loads SS and FF together and mends slew and load with a 10% margin, setup at SS with 10 ps in hand, and hold with 15 ps in hand, in ``func``.
A second session under the ``shift`` constraints repairs hold again, because ``scan_en`` is free there.
Global routing repeats the setup and hold repair on its own routes before the routes are finished.

The hold misses after the tree were at the input ports and the scan inputs of the chains.
The inputs carry a minimum delay of 0 from the mean arrival, and their registers stand about 20 ps after the mean at FF, so every input register got two or three hold buffers.
Hold repair added 450 buffers in ``func`` and 3 in ``shift``, and 144 more at global routing.

Two faults of the flow were found and mended on the way.

* The first routed reading of the judging sessions ran the extraction without handing its result to the timer, so it timed the routed slice without wire parasitics (setup +120.7 ps and hold +0.4 ps at FF).
  The hold margin was raised from 5 to 15 ps on that reading before the fault was seen.
  The sessions now write the SPEF and read it back, and the figures below are from that reading. The layout with a 5 ps margin was not read again.
* The sign-off command found 14 pins of the ``scan_en`` buffer tree over the Liberty slew limit at SS, in both modes::

     fail slew/func/SS: 14 pins over; worst rebuffer1758/A 0.3246 ns (at most 0.32), rebuffer1759/A 0.3246 ns (at most 0.32)

  The flow's own extraction had read them a few ps under the limit.
  Repair after the tree now runs ``repair_design`` with a 10% slew and load margin, which sized and buffered three nets of that tree, and the electrical check then passed.

Figures
-------

Setup is the ``func`` WNS at SS and hold the worst WNS at FF over both modes.
Insertion is the mean at the registers at SS and the spread is their derated early-to-late range at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS at FF
     - insertion
     - spread
     - cells
     - utilization
   * - clock tree, placement estimate
     - +28.2 ps
     - 0
     - -28.1 ps
     - 194.5 ps
     - 50.7 ps
     - 15,008
     - 52.9%
   * - repair after the tree, placement estimate
     - +26.9 ps
     - 0
     - +14.7 ps
     - 194.6 ps
     - 52.2 ps
     - 15,261
     - 53.3%
   * - global route, route estimate
     - +33.4 ps
     - 0
     - +15.0 ps
     - 199.5 ps
     - 53.2 ps
     - 15,418
     - 53.6%
   * - detailed route and fill, extracted
     - +36.3 ps
     - 0
     - +12.2 ps
     - 187.6 ps
     - 50.5 ps
     - 15,418
     - 53.6%

Cells exclude the 812 taps, so the routed slice holds 16,230 placed instances.
Global routing on M2 to M6 left no overflow, at 23% of the routing resources with the fullest area at 92%, and detailed routing ended with no violation.
The SLVT share is 1.2% of the cells.

Sign-off
--------

The sign-off command first read the layout with its layout, timing and deck groups alone, which found the slew misses above.
After the slew margin its electrical, slack and clock checks passed on their own, and the first whole run then failed on four checks.

* ``structure`` found ``scan_mode`` unread. The slice has no reset synchronizer or clock mux for scan mode to bypass, and the port stays because the interface specification gives every slice the scan controls, so the slice's configuration lists it as an allowed unread input with that reason.
* ``coverage`` (89.0% of lines, 70% of branches) and ``mutants`` (20 of 30 caught) ran the workload alone, which has no shifts. The bench's eleven runs were named in the slice's design description while that run went on.
* ``record`` had no row yet, and the next run wrote it.

The second whole run, ``signoff run signoff/vrf_slice.toml -j 8 --record``, ended with SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout and timing run
     - final whole run
   * - electrical
     - 14 slew misses at SS in each mode
     - pass
   * - setup slack, worst over modes and corners
     - +38.0 ps
     - +44.4 ps (``func`` at SS)
   * - hold slack, worst over modes and corners
     - +13.1 ps
     - +11.4 ps (at FF, both modes)
   * - clock latency at SS, mean
     -
     - 186.4 ps
   * - clock skew between the tree's ends
     -
     - 12.1 ps
   * - port register skew from the mean
     -
     - 7.6 ps
   * - clock pin slew at TT
     -
     - 28.9 ps
   * - power of the workload at TT
     - 5.06 mW
     - 5.06 mW
   * - static drop
     -
     - 0.27% (1.9 mV), against the slice's share of 0.4%
   * - router violations, drc markers judged
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 15,435, 53.6%
     - 15,418, 53.6%

One mutant survived in the final run, with ``rst_d`` stuck at 0 in the reset of ``ex_valid_r``, which the bars of the check allow. It still wants a better test.

Not checked
-----------

The kit has no antenna rules, so the antenna check counts nothing on this slice.
The kit's deck ran on 36 of the die's 64 windows of 10 um, and the markers of rules that stock blocks also break are not judged.
LVS traces the GDS's metal and vias to the cells' pins and extracts no device.
Timing across both levels, which shows the skew between slice and top registers, was not run.
