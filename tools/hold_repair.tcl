# hold repair that aims at the caller's margin and no further, and pads no
# end that already meets it
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_beyond 0 -hold_missed_only
