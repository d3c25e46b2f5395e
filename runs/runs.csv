run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,insertion_ps,skew_ps,utilisation_pct
2026-12-23-slice-first-synthesis,uncommitted,slice synthesis 64 entries,9 (estimate),,,,,1869.7,11018,,,
2026-12-23-slice-first-synthesis,uncommitted,slice placement 48 entries,49.9,0.0,-8.0,0.0995,,1719.3,9449,,,
2026-12-23-slice-first-synthesis,uncommitted,slice placement 64 entries,76.2,0.0,-9.4,0.0994,,2216.9,12203,,,
2026-12-23-slice-first-synthesis,uncommitted,slice placement 80 entries,37.2,0.0,-8.9,0.0987,,2668.8,14518,,,
2026-12-23-slice-first-placement,uncommitted,slice synthesis 80 entries,2 (estimate),,,,,2266.9,13236,,,
2026-12-23-slice-first-placement,uncommitted,slice placement 80 entries with port buffers,50.5,0.0,5.5,0.0987,,2690.4,14765,,,
2026-12-23-top-first-synthesis,uncommitted,top synthesis,6 (estimate),,,,,1634.4,11244,,,
top-scan-placement,uncommitted,top placement with scan chains (ideal clocks),19.6,0.0,8.8 (ideal),,,2680.8,18564,,,
top-clock-tree,uncommitted,top clock tree (placement estimate),-111.5,-208.5,-51.6,,,2499.2,18758,,,
top-clock-tree,uncommitted,top repair after the tree (placement estimate),10.1,0.0,7.5,,,2393.1,17727,,,
top-route,uncommitted,top global route,-1.1,-1.1,10.7,0,,2623.5,20265,,,
top-route,uncommitted,top routed and filled (extracted),5.1,0.0,11.1,0,0,2629.3,20349,,,
2026-12-23-slice-back-end,uncommitted,slice clock tree (placement estimate),28.2,0.0,-28.1,,,2766.4,15008,194.5,50.7,52.9
2026-12-23-slice-back-end,uncommitted,slice repair after the tree (placement estimate),26.9,0.0,14.7,,,2788.4,15261,194.6,52.2,53.3
2026-12-23-slice-back-end,uncommitted,slice global route,33.4,0.0,15.0,0,,2805.6,15418,199.5,53.2,53.6
2026-12-23-slice-back-end,uncommitted,slice routed and filled (extracted),36.3,0.0,12.2,0,0,2805.6,15418,187.6,50.5,53.6
top-regions,uncommitted,top placement with port columns kept (ideal clocks),-112.1,-236.8,6.9 (ideal),,,2710.3,18776,,,
top-regions,uncommitted,top clock tree (placement estimate),-180.7,-1351.1,-54.5,,,2525.2,18989,505.9,19.7,
top-regions,uncommitted,top repair after the tree (placement estimate),47.6,0.0,5.6,,,2710.8,20671,,,
top-regions,uncommitted,top global route,36.0,0.0,8.8,0,,2762.2,21226,,,
top-regions,uncommitted,top routed and filled (extracted),6.7,0.0,7.8,0,0,2757.0,21722,,,
top-grid,uncommitted,top placement with M7 straps at 2.7 um (ideal clocks),24.3,0.0,7.1 (ideal),,,2707.6,18734,,,
top-grid,uncommitted,top clock tree (placement estimate),-43.2,-267.6,-58.1,,,2520.3,18938,516.0,30.5,
top-grid,uncommitted,top repair after the tree (placement estimate),32.3,0.0,7.2,,,2713.7,20825,,,
top-grid,uncommitted,top global route,60.2,0.0,9.8,0,,2837.8,21602,,,
top-grid,uncommitted,top routed and filled (extracted),4.1,0.0,9.8,0,0,2828.3,22023,,,
top-bands,uncommitted,top placement with port bands clear of the strip corners (ideal clocks),-105.9,-233.5,7.0 (ideal),,,2698.7,18649,,,
top-bands,uncommitted,top clock tree (placement estimate),-188.9,-830.7,-58.4,,,2519.1,18887,506.2,19.3,
top-bands,uncommitted,top repair after the tree (placement estimate),35.7,0.0,6.2,,,2680.0,20688,,,
top-bands,uncommitted,top global route,59.2,0.0,7.2,0,,2785.3,21131,,,
top-bands,uncommitted,top routed and filled (extracted),5.6,0.0,7.1,0,0,2780.0,21723,,,
2026-12-24-second-review-rebuild,715a924,slice placement,74.5,0.0,5.8,,,2707.0,14883,,,49.0
2026-12-24-second-review-rebuild,715a924,slice clock tree (placement estimate),53.4,0.0,-26.5,,,2801.5,15194,193.4,49.8,51.2
2026-12-24-second-review-rebuild,715a924,slice repair after the tree (placement estimate),35.6,0.0,12.8,,,2817.5,15349,193.5,50.0,51.5
2026-12-24-second-review-rebuild,715a924,slice global route,23.3,0.0,15.4,0,,2828.4,15444,200.2,50.6,51.7
2026-12-24-second-review-rebuild,715a924,slice routed and filled (extracted),27.0,0.0,13.0,0,0,2828.4,15444,189.9,49.9,51.7
2026-12-24-second-review-rebuild,715a924,slice whole sign-off (SIGNOFF PASS),32.5,0.0,12.9,0,0,2828.4,15444,,,51.7
2026-12-24-second-review-rebuild,1f3f526,top placement (ideal clocks),-125.0,-137.3,8.6 (ideal),,,2689.6,18309,,,
2026-12-24-second-review-rebuild,1f3f526,top clock tree (placement estimate),-204.1,-1667.6,-54.8,,,2533.2,18672,513.0,26.5,
2026-12-24-second-review-rebuild,1f3f526,top repair after the tree (placement estimate),5.4,0.0,8.2,,,2728.3,20895,,,
2026-12-24-second-review-rebuild,1f3f526,top global route,18.4,0.0,8.6,0,,2841.5,21312,,,
2026-12-24-second-review-rebuild,1f3f526,top routed and filled (extracted),5.5,0.0,8.8,0,0,2849.2,21956,,,
2026-12-24-second-review-rebuild,1f3f526,top whole sign-off (SIGNOFF PASS),11.3,0.0,8.6,0,0,2849.2,21956,,,
2026-12-24-slice-core-resize,uncommitted,slice placement growth 1.075,47.9,0.0,5.0,,,2706.4,14892,,,50.9
2026-12-24-slice-core-resize,uncommitted,slice routed and filled growth 1.075 (extracted),69.8,0.0,14.8,0,,2879.6,15956,,,54.6
2026-12-24-slice-core-resize,a3f5c53,slice placement,68.2,0.0,6.3,,,2706.3,14892,,,50.2
2026-12-24-slice-core-resize,a3f5c53,slice clock tree (placement estimate),48.8,0.0,-27.3,,,2791.2,15166,195.7,47.8,52.2
2026-12-24-slice-core-resize,a3f5c53,slice repair after the tree (placement estimate),34.7,0.0,15.0,,,2807.0,15377,195.7,47.7,52.5
2026-12-24-slice-core-resize,a3f5c53,slice global route,36.3,0.0,14.9,0,,2814.2,15465,203.9,51.7,52.6
2026-12-24-slice-core-resize,a3f5c53,slice routed and filled (extracted),39.6,0.0,13.4,0,0,2814.2,15465,192.0,50.4,52.6
2026-12-24-slice-core-resize,a3f5c53,slice whole sign-off (SIGNOFF PASS),51.3,0.0,13.0,0,0,2814.2,15465,,,52.6
2026-12-24-slice-core-resize,888feae,top placement (ideal clocks),-25.4,-25.4,8.0 (ideal),,,2694.1,18400,,,
2026-12-24-slice-core-resize,888feae,top clock tree (placement estimate),-111.9,-939.0,-60.2,,,2534.1,18775,,,
2026-12-24-slice-core-resize,888feae,top repair after the tree (placement estimate),0.9,0.0,5.9,,,2728.3,20940,,,
2026-12-24-slice-core-resize,888feae,top global route,17.8,0.0,8.1,0,,2857.6,21694,,,
2026-12-24-slice-core-resize,888feae,top routed and filled (extracted),4.4,0.0,8.9,0,0,2854.4,22250,,,
2026-12-24-slice-core-resize,888feae,top whole sign-off (SIGNOFF PASS),16.5,0.0,9.0,0,0,2854.4,22250,,,
2026-12-24-one-grid-drop,9e3771a,drop at 1.25x all-gates-open both levels as one grid (VDD 1.657% VSS 1.890%),,,,,,,,,,
2026-12-24-bench-four-state,160e739,testbench 11 runs in four states on the top RTL (11 pass),,,,,,,,,,
2026-12-25-top-cell-growth,99e7d3e,top routed and filled (extracted) west port gates one level up routed setup margin 3 ps,5.7,0.0,8.9,0,0,,21697,,,
2026-12-25-top-cell-growth,99e7d3e,top whole sign-off routed setup margin 3 ps (SIGNOFF FAIL on levels only: slice run not under build),2.7,0.0,9.0,0,0,2855.7,21697,,,
2026-12-25-top-cell-growth,733b2f8,top placement (ideal clocks),-25.4,-25.4,8.0 (ideal),,,2694.1,18400,,,
2026-12-25-top-cell-growth,733b2f8,top clock tree (placement estimate),-108.3,-767.6,-46.8,,,2534.1,18775,,,
2026-12-25-top-cell-growth,733b2f8,top repair after the tree (placement estimate),8.4,0.0,8.6,,,2708.0,20490,,,
2026-12-25-top-cell-growth,733b2f8,top global route,16.5,0.0,8.5,0,,2852.4,21008,,,
2026-12-25-top-cell-growth,733b2f8,top routed and filled (extracted) routed setup margin 20 ps,26.6,0.0,8.5,0,0,2858.7,21736,,,
2026-12-25-top-cell-growth,733b2f8,top whole sign-off recorded (SIGNOFF PASS),27.7,0.0,8.5,0,0,2858.7,21736,,,
2026-12-25-top-cell-growth,733b2f8,flat timing both levels (setup SS func hold FF),28.2,0.0,8.5,,,,,,,
2026-12-25-release-1.0,25f2b59,clean make signoff slice release sign-off (SIGNOFF PASS),51.3,0.0,13.0,0,0,2814.2,15465,,,52.6
2026-12-25-release-1.0,25f2b59,clean make signoff top release sign-off (SIGNOFF PASS),27.7,0.0,8.5,0,0,2858.7,21736,,,
2026-12-25-release-1.0,25f2b59,clean make signoff drop at 1.25x all-gates-open (sum VDD 2.016% VSS 2.041%; one grid 1.652% 1.891%),,,,,,,,,,
2026-12-25-ci-side-by-side,39c1a4d,continuous integration in a clean clone (11 of 11 pass 647 s),,,,,,,,,,
2026-12-25-power-at-the-workload,d01d756,slice register file select change on the release 1.0 flow: power only at TT (3.699 mW; 442 tree buffers),,,,,,,,,,
2026-12-25-regfile-placement-trial,34da974,slice rows arrangement repair after the tree (placement estimate) on cores 72.90 73.44 73.98 (240 239 240 tree buffers),30.6,0.0,13.9,,,,,195.8,40.3,51.5
2026-12-25-release-1.1,1b3cece,slice routed and filled (extracted; 249 tree buffers),57.0,0.0,14.0,0,0,2765.4,15281,198.4,45.4,51.7
2026-12-25-release-1.1,1b3cece,slice whole sign-off recorded (SIGNOFF PASS; 3.113 mW),65.7,0.0,13.1,0,0,2765.4,15281,196.4,,51.7
2026-12-25-release-1.1,1b3cece,top routed and filled (extracted; 2612 hold cells),30.0,0.0,7.3,0,0,2838.6,21975,,,
2026-12-25-release-1.1,1b3cece,top whole sign-off recorded (SIGNOFF PASS; 38.082 mW block 13.175 mW own),31.0,0.0,6.6,0,0,2838.6,21975,498.4,28.3,
2026-12-25-release-1.1,fe5cd76,clean make signoff slice release sign-off (SIGNOFF PASS; 3.113 mW),65.7,0.0,13.1,0,0,2765.4,15281,196.4,,51.7
2026-12-25-release-1.1,fe5cd76,clean make signoff top release sign-off (SIGNOFF PASS; 38.082 mW),31.0,0.0,6.6,0,0,2838.6,21975,498.4,28.3,
2026-12-25-release-1.1,fe5cd76,clean make signoff drop at 1.25x all-gates-open (sum VDD 1.631% VSS 1.594%; one grid 1.420% 1.560%; 13 of 13 steps in 122.7 min),,,,,,,,,,
2026-12-25-release-1.1,78382d4,continuous integration in a clean clone (12 of 12 pass 873 s beside the release run),,,,,,,,,,
2026-12-25-release-1.1-at-769ps,9801217,slice sign-off timing of release 1.1's layout at 769.2 ps (worst path in the shift unit),1.6,0.0,13.1,,,,,196.4,11.4,
2026-12-25-release-1.1-at-769ps,9801217,top sign-off timing of release 1.1's layout at 769.2 ps (store read; reset pins from the reference register -28.8; slice view's minimum period -7.1),-1.3,,6.6,,,,,498.4,53.0,
2026-12-25-release-1.1-at-769ps,9801217,flat timing of release 1.1's layouts at 769.2 ps (slice internal; store read -6.9; D -0.4; ld_ +4.4),-7.1,,7.3,,,,,,,
2026-12-25-read-select-tree,uncommitted,slice placement with the read select as a tree over groups of four (worst read arrival 632.4 ps against 721.1),71.4,,,,,2726.3,14746,,,50.5
2026-12-25-column-gradient-trial,uncommitted,top filled with one delay cell a column on the slices' clock pins; flat timing at 769.2 ps (ld_ inputs; D +38.9),-28.6,,1.3,,,,22501,,,
2026-12-25-slice-tree-cores,8278c8e,slice tree on cores of 72.90 73.44 73.98 um (241 239 246 buffers; 2.93%),,,,,,,,,,
2026-12-25-release-1.2,4bd4abb,slice filled at grade 1300 with repair margin 20 ps (flow),64.7,0.0,10.7,,,2762.9,15203,188.4,44.3,51.7
2026-12-25-release-1.2,4bd4abb,top filled at grade 1300 (flow); flat timing ld_ +18.0 D +22.0 store read +34.7,15.9,0.0,6.0,,,,21933,,,
2026-12-25-release-1.2,4bd4abb,power at the workload of the build above (slice 3.377 mW at 1.3 GHz 3.116 at 1.2; top's own cells 14.001 and 12.923),,,,,,,,,,
2026-12-25-release-1.2,8278c8e,slice filled at grade 1300 with the read select tree (flow),55.8,0.0,13.8,,,2744.6,15067,189.0,45.9,51.3
2026-12-25-release-1.2,8278c8e,top filled at grade 1300 (flow); flat timing D +20.4 store read +22.4 ld_ +26.6 hold +7.4,20.6,0.0,7.4,,,,22329,,,
2026-12-25-release-1.2,8278c8e,top whole sign-off grade 1300 (SIGNOFF PASS; block 41.634 mW; top's own cells 15.188 mW at 1.3 GHz and 14.022 at 1.2; tree 292 buffers),19.8,0.0,7.4,0,0,3001.3,22329,482.6,28.2,
2026-12-25-release-1.2,8278c8e,top tree with leaf clusters 20 sinks 60 um (202 buffers; own cells 12.421 mW at 1.2 GHz; flat ld_ +4.4),11.0,0.0,,,,,22343,,,
2026-12-25-release-1.2,8278c8e,top tree with leaf clusters 30 sinks 80 um (187 buffers; own cells 12.861 mW at 1.2 GHz; flat ld_ +22.8),13.4,0.0,,,,,22189,,,
2026-12-25-release-1.2,976f0bc,slice whole sign-off grade 1300 recorded (SIGNOFF PASS; 3.306 mW),65.6,0.0,13.0,0,0,2744.6,15067,187.7,12.5,51.3
2026-12-25-release-1.2,976f0bc,slice whole sign-off grade 1200 recorded (SIGNOFF PASS; 3.050 mW),129.7,0.0,13.0,0,0,2744.6,15067,187.7,12.5,51.3
2026-12-25-release-1.2,976f0bc,top whole sign-off grade 1300 recorded (SIGNOFF PASS; block 40.375 mW; own cells 13.930 mW),15.8,0.0,6.8,0,0,2836.6,22189,486.2,16.3,
2026-12-25-release-1.2,976f0bc,top partial sign-off grade 1200 recorded (timing power function size placement; block 37.257 mW; own cells 12.861 mW),47.5,0.0,6.8,,,2836.6,22189,,,
2026-12-25-release-1.2,976f0bc,flat timing grade 1300 (grade 1200: setup +54.5 hold +7.1),22.8,0.0,7.1,,,,,,,
2026-12-25-release-1.2,374a5eb,continuous integration in a clean clone (13 of 13 pass 1295 s on a loaded machine),,,,,,,,,,
2026-12-25-release-1.2,976f0bc,drop at 1.25x all-gates-open at 1.3 GHz (sum VDD 1.777% VSS 1.698%; one grid 1.515% 1.694%; block 108.074 mW open),,,,,,,,,,
2026-12-25-release-1.2,11e6e16,top whole sign-off grade 1200 on the layouts of 976f0bc (SIGNOFF PASS; 31 passed; record compared),47.5,0.0,6.8,0,0,2836.6,22189,,,
2026-12-25-release-1.2,b279458,clean make signoff grade 1200 slice release sign-off (SIGNOFF PASS; 29 passed; 3.050 mW),129.7,0.0,13.0,0,0,2744.6,15067,187.7,,51.3
2026-12-25-release-1.2,b279458,clean make signoff grade 1200 top release sign-off (SIGNOFF PASS; 31 passed; block 37.257 mW; 10 of 10 steps in 63.9 min),47.5,0.0,6.8,0,0,2836.6,22189,486.2,16.3,
2026-12-25-release-1.2,b279458,clean make signoff grade 1300 slice release sign-off (SIGNOFF PASS; 29 passed; 3.306 mW),65.6,0.0,13.0,0,0,2744.6,15067,187.7,,51.3
2026-12-25-release-1.2,b279458,clean make signoff grade 1300 top release sign-off (SIGNOFF PASS; 31 passed; block 40.375 mW; own cells 13.930 mW),15.8,0.0,6.8,0,0,2836.6,22189,486.2,16.3,
2026-12-25-release-1.2,b279458,clean make signoff grade 1300 drop at 1.25x all-gates-open (sum VDD 1.777% VSS 1.698%; one grid 1.515% 1.694%; 14 of 14 steps in 101.3 min),,,,,,,,,,
2026-12-25-release-1.2,3bf887a,continuous integration in a clean clone (13 of 13 pass 720 s),,,,,,,,,,
2026-12-25-hold-trace-release-1.2,b279458,top routed hold trace at FF (2619 hold cells; west ports 2099; shortfall 38.9 ps; 25.1 ps above the aim),,,7.1,,,,,,,
2026-12-25-hold-trace-release-1.2,b279458,slice routed hold trace at FF (369 hold cells; 232 behind the inputs that the top's registers drive; 133 scan hops),,,13.8,,,,,,,
2026-12-25-hold-buffer-trial,976f0bc,top trial A with HB1-HB4 for hold repair (1234 hold cells; 1080 other buffers resized into HB; router 0),12.7,,8.2,,0,,,,,
2026-12-25-hold-buffer-trial,976f0bc,top trial B with HB2-HB4 for hold repair (1126 hold cells; 143 other buffers resized into HB; router 0),13.2,,6.5,,0,,,,,
2026-12-25-release-1.3,ff0459f,slice routed with minimum input budgets and 10 ps margin (67 hold cells; none behind driven inputs),36.1,0.0,12.5,0,0,2723.9,14768,,,50.9
2026-12-25-release-1.3,c7afacb,top build 1 one-pass repair aim 14 ps after the tree (1933 hold cells; west ports 1789),35.2,0.0,6.1,0,0,,,,,
2026-12-25-release-1.3,c7afacb,top build 2 two-pass repair aim 7 ps (1148 hold cells; west ports 962; ld_data +74.0 ld_valid +32.6 at sign-off 1300),21.8,0.0,4.4,0,0,,,,,
2026-12-25-release-1.3,uncommitted,top build 3 DC clock gates barred (1193 hold cells; west ports 999; ld_valid +21.7 at sign-off 1300),22.5,0.0,4.6,0,0,,,,,
2026-12-25-release-1.3,uncommitted,top build 4 DC gates barred and load gate kept (1625 hold cells; west ports 1421; ld_valid +46.8 at sign-off 1300),24.0,0.0,5.9,0,0,,,,,
2026-12-25-release-1.3,2853298,clean make signoff both grades slice release sign-off grade 1300 (SIGNOFF PASS; 29 passed; 3.233 mW; 67 hold cells),50.3,0.0,9.6,0,0,2723.9,14768,,,50.9
2026-12-25-release-1.3,2853298,clean make signoff both grades slice release sign-off grade 1200 (SIGNOFF PASS; 29 passed; 2.983 mW),114.4,0.0,9.6,0,0,2723.9,14768,,,50.9
2026-12-25-release-1.3,2853298,clean make signoff both grades top release sign-off grade 1300 (SIGNOFF PASS; 31 passed; block 39.624 mW; own cells 13.758 mW; 1148 hold cells),25.1,0.0,4.7,0,0,2825.1,20605,,29.9,
2026-12-25-release-1.3,2853298,clean make signoff both grades top release sign-off grade 1200 (SIGNOFF PASS; 31 passed; block 36.560 mW; own cells 12.699 mW),64.3,0.0,4.7,0,0,2825.1,20605,,29.9,
2026-12-25-release-1.3,2853298,clean make signoff both grades drop at 1.25x all-gates-open (sum VDD 1.757% VSS 1.687%; one grid 1.473% 1.695%; 16 of 16 steps in 96 min),,,,,,,,,,
2026-12-25-release-1.3,c01502a,continuous integration in a clean clone (13 of 13 pass 14.4 min beside sign-off runs),,,,,,,,,,
2026-12-26-judged-figures,786d181,flat timing judged in the working tree grade 1300 (8 sessions pass; fault clock root resistance x100 setup -393.9 hold -446.7),21.8,0.0,4.4,,,,,,,
2026-12-26-judged-figures,871e358,clean make signoff both grades slice release sign-off grade 1300 (SIGNOFF PASS; 29 passed; goal 3.233 mW at most 3.306),50.3,0.0,9.6,0,0,2723.9,14768,,,50.9
2026-12-26-judged-figures,871e358,clean make signoff both grades slice release sign-off grade 1200 (SIGNOFF PASS; 29 passed; goal 2.983 mW at most 3.050),114.4,0.0,9.6,0,0,2723.9,14768,,,50.9
2026-12-26-judged-figures,871e358,clean make signoff both grades top release sign-off grade 1300 (SIGNOFF PASS; 31 passed; goals block 39.624 own cells 13.758 mW),25.1,0.0,4.7,0,0,2825.1,20605,,29.9,
2026-12-26-judged-figures,871e358,clean make signoff both grades top release sign-off grade 1200 (SIGNOFF PASS; 31 passed; goals block 36.560 own cells 12.699 mW),64.3,0.0,4.7,0,0,2825.1,20605,,29.9,
2026-12-26-judged-figures,871e358,clean make signoff both grades flat timing judged (grade 1300 +21.8/+4.4; grade 1200 +57.0/+4.4; faults 3 of 3; 16 of 16 steps in 108 min),21.8,0.0,4.4,,,,,,,
2026-12-26-judged-figures,a8c2866,continuous integration in a clean clone (13 of 13 pass 14.0 min beside a sign-off run),,,,,,,,,,
