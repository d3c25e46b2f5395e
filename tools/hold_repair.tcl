# Hold repair in two passes, the first 20 ps short of the caller's margin
# and the second at it, each aimed at its margin and no further, and padding
# no end that already meets it. In one pass the repair ended the top's west
# port chains 8.9 to 54.9 ps above the margin (median 16.1 ps), because it
# counts the buffers of a chain before they are placed and wired; the second
# pass adds one or two buffers where the first fell short.
set hold_final $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin [expr {$hold_final - 20}] -hold_beyond 0 -hold_missed_only
repair_timing -hold -hold_margin $hold_final -hold_beyond 0 -hold_missed_only
