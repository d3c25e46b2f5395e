run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
2026-12-23-slice-first-synthesis,uncommitted,slice synthesis 64 entries,9 (estimate),,,,,1869.7,11018
2026-12-23-slice-first-synthesis,uncommitted,slice placement 48 entries,49.9,0.0,-8.0,0.0995,,1719.3,9449
2026-12-23-slice-first-synthesis,uncommitted,slice placement 64 entries,76.2,0.0,-9.4,0.0994,,2216.9,12203
2026-12-23-slice-first-synthesis,uncommitted,slice placement 80 entries,37.2,0.0,-8.9,0.0987,,2668.8,14518
2026-12-23-slice-first-placement,uncommitted,slice synthesis 80 entries,2 (estimate),,,,,2266.9,13236
2026-12-23-slice-first-placement,uncommitted,slice placement 80 entries with port buffers,50.5,0.0,5.5,0.0987,,2690.4,14765
2026-12-23-top-first-synthesis,uncommitted,top synthesis,6 (estimate),,,,,1634.4,11244
