Top power grid study
====================

The top's static drop must come down by about 40%, to roughly 0.7% at the workload's power on both rails, for the levels' drops scaled to 1.25 times the all-gates-open power to add up to less than 3% (record All-gates-open power and scaled drop).
This study looks for where the top's drop arises and compares grid variants on the flow's own drop estimate.
The grid was rebuilt and placed in ``build/vrf_top_grid/NAME`` from the floorplan stages with the flow's variables set on make's command line (four threads), and no variant was routed or signed off.

Where the drop is
-----------------

Sign-off's top run with the slices charged nothing (``build/vrf_top/so_ir``, layout ``bf24b992c2``) already drops 0.88% on VDD and 0.68% on VSS from the top's own 11.98 mW.
Its worst pins are clock buffers at the corners of the west port column:

.. code-block:: text

   VDD  clkbuf_leaf_3__02913_  (13.878, 12.69)   6.17 mV
   VSS  clkbuf_leaf_10__02913_ (13.878, 216.0)   4.73 mV

The whole run of the same grid (``signoff_whole2``) put its worst VDD point at the same corner, 8.92 mV (1.274%) with VSS at 0.848%.
The top's own cells, not the slices' current, set the figure, and a VSS pin 11 um from a VSS bump is among the worst.
In that run the M2 to M3 vias carry up to 50 uA each, which is about 2.3 mV across a single-cut M2 to M5 stack at sign-off's 17.2, 17.2 and 11.8 ohms a cut.

The estimate was then split into the slices' load and the top cells' load, each solved alone, and summed pin by pin with the slices at 5.055 mW and the top cells scaled to their workload power of 11.18 mW.
Making one group of layers ideal shows where the resistance lies:

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - VDD
     - VSS
     - worst pin
   * - none (committed grid)
     - 1.321%
     - 1.221%
     - ``u_decode.u_gate_a_ld.u_icg``, west port column (12.3, 99.6)
   * - M9
     - 1.111%
     - 1.047%
     - same
   * - M8 and V8
     - 1.070%
     - 1.043%
     - same
   * - M7 and V7
     - 1.089%
     - 0.998%
     - same
   * - V6, V7 and V8
     - 1.279%
     - 1.180%
     - same
   * - M5, M6 and V5
     - 1.107%
     - 1.067%
     - same
   * - V2, V3 and V4
     - 1.125%
     - 1.065%
     - same
   * - M1, M2 and V1 (cell rails)
     - 0.678%
     - 0.613%
     - spine, top cells over slices 1 and 2
   * - M1 to M6 and V1 to V6
     - 0.255%
     - 0.260%
     - inside the slices

The drop lies in the top's lower grid, in its cell rails and their stacks to M5, under the dense and active cells of the port columns and the spine.
Any one layer above M6, made ideal alone, removes at most a fifth of it.
A wider or longer landing, more M8, other via arrays or a source spread over a pad can gain no more than the ideal M9 and M8 rows, about 0.25% of the 1.3%.
The missing VSS site at the monitor's bump is not where the VSS drop is on the committed grid.
It becomes the VSS worst point once the rails are mended (below).

Variants
--------

Each variant changes one setting that the cause points at, plus the M7 pitch now in the working copy of ``flow/top.mk``.
The estimate is scaled to sign-off by the ratio to the committed grid, taking sign-off's 1.034% (VDD) and 1.189% (VSS) of the first whole top run as that grid's figures.
The second whole run of the same grid read 1.274% and 0.848%, so this calibration is good to about a quarter of a percent.
The ``ir-top`` column is the flow's own figure with the slices at 5.055 mW (top cells at an activity of 0.2 at SS, 6.7 mW), uncalibrated.
The sum is the slice's 0.778% (VDD) and 0.849% (VSS) plus the calibrated top figure times 1.25 x 2.21, as in the all-gates-open record.
Track costs are counted from the strap widths and pitches over the 349.8 um width of the spine, with M7 tracks at 0.064 um and M5 tracks at 0.048 um, about 19 M7 tracks and 9 M5 tracks for each VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - variant
     - ``ir-top`` VDD, VSS
     - split estimate VDD, VSS
     - calibrated VDD, VSS
     - scaled sum VDD, VSS
     - tracks over the spine
   * - committed: M5 5.4, M7 5.4, M8 1.6 at 5.2, landing 1.6 x 30
     - 0.88%, 0.85%
     - 1.321%, 1.221%
     - 1.034%, 1.189%
     - 3.63%, 4.13%
     - M7 about 1,240 of 5,466, M5 about 590 of 7,288
   * - M7 at 2.7 (working copy)
     - 0.83%, 0.74%
     - 1.248%, 1.129%
     - 0.98%, 1.10%
     - 3.48%, 3.89%
     - M7 about 2,470 (twice the committed)
   * - M5 at 2.7 in the top's regions
     - 0.74%, 0.79%
     - 1.076%, 1.067%
     - 0.84%, 1.04%
     - 3.10%, 3.72%
     - M5 about 1,180
   * - M5 at 1.35 in the top's regions
     - 0.56%, 0.68%
     - 0.788%, 0.895%
     - 0.62%, 0.87%
     - 2.48%, 3.26%
     - M5 about 2,340 (a third of M5), M7 as committed

With M5 at 1.35 um the VSS worst pin moves to ``u_xbar.gen_slice[7].u_gate_capture.u_icg`` at (220.7, 103.7), just south-west of the keep-out, where there are no straps below M8 and no VSS bump.
The floorplan check on that variant still finds no instance and no supply shape below M8 in the keep-out.

Recommendation
--------------

Denser M5 in the top's own regions is the only change tried that reaches the needed 40%, and only on VDD:

.. code-block:: make

   TOP_PDN_M5 := 0.12 0.072 1.35 0.3
   TOP_PDN_M6 = $(SLICE_PDN_M6)
   TOP_PDN_M7 := 0.544 0.224 5.4 2.0
   TOP_PDN_M8 := 1.6 1.0 5.2 1.0
   TOP_LANDING := 1.6 30.0

The slice keeps ``SLICE_PDN_M5``, so only the top's own rows change.
M7 goes back to 5.4 um, because doubling it costs twice the M7 tracks over the slices, the only layer that crosses them, for 5% of the drop.
No script change is needed.

The VSS rail stays at an estimated 0.87%, above the 0.7% that the 3% requirement needs, and the scaled sum is still 3.26% there.
The next step for VSS is the keep-out's neighbourhood: denser M5 and M6 around the keep-out's edge, which the cause justifies but which was not run.

Not checked
-----------

No variant was routed, and M5 at 1.35 um takes about a third of the M5 tracks across the spine, where the crossbar's tightest gcells (113% at the west side of the keep-out) already lie.
Global routing of that variant must be run before it is adopted.
The estimate runs on the placed top, without the clock tree, so sign-off's corner hot spots at the clock buffers are not in it, and its calibration rests on one sign-off figure per rail.
No sign-off run was made on any variant.
