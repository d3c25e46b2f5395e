source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]

proc snap {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

# slice outline and row grid
set slice [$db findMaster vrf_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set tap [$db findMaster $::env(TAP_CELL)]
set site [$tap getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# grid of the slice columns
# The slice's signal pins lie on its own M5 tracks, so each slice must stand
# a whole number of M5 pitches from the die's origin, or the router finds
# no way into its pins. Slice positions are therefore rounded to a common
# multiple of the site width and that pitch.
set pin_layer ""
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_layer [$box getTechLayer]
    }
  }
}
set site_dbu [$site getWidth]
set pitch_dbu [$pin_layer getPitchX]
set multiple $site_dbu
while {$multiple % $pitch_dbu != 0} {
  incr multiple $site_dbu
}
set column_step [ord::dbu_to_microns $multiple]

# die from the slice outline
# Each figure is rounded up to whole sites across and whole rows up, so the
# rows, the slices and the keep-out share one grid.
set column [snap $::env(PORT_COLUMN) $column_step]
set strip [snap $::env(STRIP) $row_height]

set slice_x {}
set x $column
foreach k {0 1 2 3} {
  lappend slice_x $x
  set east_edge [expr {$x + $slice_width}]
  set x [snap [expr {$east_edge + $::env(CHANNEL)}] $column_step]
}
set die_width [snap [expr {$east_edge + $::env(PORT_COLUMN)}] $site_width]

set south_y $strip
set spine_low [format %.3f [expr {$south_y + $slice_height}]]
set north_y [snap [expr {$spine_low + $::env(SPINE)}] $row_height]
set die_height [snap [expr {$north_y + $slice_height + $::env(STRIP)}] $row_height]
set spine_centre [format %.3f [expr {($spine_low + $north_y) / 2.0}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)

# slices, spine edge towards the spine
foreach k {0 1 2 3} {
  set x [lindex $slice_x $k]
  place_macro -macro_name u_slice_$k -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name u_slice_[expr {$k + 4}] -location [list $x $north_y] -orientation MX -exact
}
foreach k {0 1 2 3 4 5 6 7} {
  slice_box $k
  [$block findInst u_slice_$k] setPlacementStatus LOCKED
}

# monitor keep-out
# It sits under the bump one pitch east of the die's centre line, centred in
# the spine, and is closed to cells and to every layer up to M7.
set half [expr {$::env(KEEPOUT) / 2.0}]
set keepout_x [expr {$die_width / 2.0 + $::env(BUMP_PITCH)}]
set keepout [lmap value [list [expr {$keepout_x - $half}] [expr {$spine_centre - $half}] \
                              [expr {$keepout_x + $half}] [expr {$spine_centre + $half}]] {format %.3f $value}]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}

# rows out of the keep-out
# The rows are cut rather than only blocked, because the M1 and M2 rails
# follow the rows and must not enter the keep-out.
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_x1 keep_y1 keep_x2 keep_y2
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set west_sites [expr {($keep_x1 - $origin_x) / $site_dbu}]
  set east_start [expr {$origin_x + (($keep_x2 - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {[$row getSiteCount] - ($east_start - $origin_x) / $site_dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_dbu
  odb::dbRow_destroy $row
}

# taps and row ends
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master [$tap getName] \
  -endcap_master [$tap getName] \
  -halo_width_x $::env(HALO) -halo_width_y $::env(HALO)

# placement regions
# A region is a fence to global placement, which keeps every other cell out,
# repair buffers too. Only the port registers get one. The spine is left
# free, because fences for the capture and select logic beside each slice
# cost the crossbar paths more than they saved.
proc add_region {name box cells} {
  set block [ord::get_db_block]
  if {[llength $cells] == 0} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "region $name: [llength $cells] cells in {[lmap value $box {format %.3f $value}]}"
}

proc port_registers {direction ports} {
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  lmap cell $cells {
    if {[get_full_name $cell] eq ""} continue
    set cell
  }
}

# Port registers stand in the column at their edge, in the band of the row
# of slices that they serve. The bands stop at the outer strips, because a
# die corner lies 50 um or more from the nearest bump of one supply, and the
# load lane registers there set the drop.
set east_x [expr {$die_width - $column}]
set north_top [expr {$north_y + $slice_height}]
add_region west_spine [list 0 $spine_low $column $north_y] [port_registers in {op_bus* ld_valid}]
add_region west_south [list 0 $south_y $column $spine_low] [port_registers in [bits ld_data 0 127]]
add_region west_north [list 0 $north_y $column $north_top] [port_registers in [bits ld_data 128 255]]
add_region east_spine [list $east_x $spine_low $die_width $north_y] [port_registers out {st_valid retry_*}]
add_region east_south [list $east_x $south_y $die_width $spine_low] [port_registers out [bits st_data 0 127]]
add_region east_north [list $east_x $north_y $die_width $north_top] [port_registers out [bits st_data 128 255]]

save_stage 2_1_floorplan

# floorplan figures
set report [open $::env(OUT_DIR)/floorplan.txt w]
puts $report "die_um $die_width $die_height"
puts $report [format "slice_um %.3f %.3f" $slice_width $slice_height]
foreach k {0 1 2 3 4 5 6 7} {
  set box [slice_box $k]
  puts $report "u_slice_$k [[$block findInst u_slice_$k] getOrient] [microns [$box xMin]] [microns [$box yMin]]\
    [microns [$box xMax]] [microns [$box yMax]]"
}
foreach k {1 2 3} {
  puts $report "channel_um_[expr {$k - 1}]_$k [microns [expr {[[slice_box $k] xMin] - [[slice_box [expr {$k - 1}]] xMax]}]]"
}
puts $report "port_column_um [lindex $slice_x 0] [format %.3f [expr {$die_width - [lindex $slice_x 3] - $slice_width}]]"
puts $report "strip_um $south_y [format %.3f [expr {$die_height - $north_y - $slice_height}]]"
puts $report "spine_um [format %.3f [expr {$north_y - $spine_low}]] centre_y $spine_centre"
puts $report "keepout_um $keepout"
close $report
