source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# site and tap cell of the kit
set site [[[lindex [$block getInsts] 0] getMaster] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set tap ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$tap eq "" && [$master getType] eq "CORE_WELLTAP"} {
      set tap $master
    }
  }
}
set tap_width [expr {double([$tap getWidth]) / $dbu}]

# netlist area, with each plain flop counted as the scan flop that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive kit]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$kit]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The core is given as its width and height, since the outline is frozen.
# Both must be whole sites across and whole row pairs up.
lassign $::env(CORE_SIZE) core_width core_height
set tap_distance $::env(TAP_DISTANCE)
set pair [expr {2 * $row_height}]
foreach {size step} [list $core_width $site_width $core_height $pair] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core size $size is not a whole number of steps of $step um"
  }
}

# a margin of four rows for the pins
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# taps
tapcell -distance $tap_distance -tapcell_master [$tap getName] -endcap_master [$tap getName]

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set report [open $::env(OUT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_width / $core_height}]]
close $report

save_stage 2_1_floorplan
