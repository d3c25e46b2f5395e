source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# monitor keep-out, as the floorplan left it
set keepout [keepout_box]
set monitor_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set monitor_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

# bump sites
# The bumps stand on a checkerboard at the bump pitch, with one row on the
# spine's centre line and the monitor's bump above the keep-out, which takes
# no landing.
set pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
lassign $::env(LANDING) width length
set landing_width [ord::microns_to_dbu $width]
set landing_length [ord::microns_to_dbu $length]
set margin [ord::microns_to_dbu 1.0]
set die [$block getDieArea]
set first_column [expr {-(($monitor_x - [$die xMin] - $landing_width) / $pitch)}]
set last_column [expr {([$die xMax] - $monitor_x - $landing_width) / $pitch}]
set first_row [expr {-(($monitor_y - [$die yMin] - $margin) / $pitch)}]
set last_row [expr {([$die yMax] - $monitor_y - $margin) / $pitch}]
set bumps {}
for {set row $first_row} {$row <= $last_row} {incr row} {
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x [expr {$monitor_x + $column * $pitch}]
    set y [expr {$monitor_y + $row * $pitch}]
    if {$column == 0 && $row == 0} {
      set net monitor
    } elseif {($column + $row) % 2 != 0} {
      set net VDD
    } else {
      set net VSS
    }
    lappend bumps [list [format "bump_%d_%d" [expr {$column - $first_column}] [expr {$row - $first_row}]] $net $x $y]
  }
}

# M9 landings
# A bump whose centre lies over the die takes a landing, cut back to 1 um
# inside the die edge where it would run past it.
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set term [odb::dbBTerm_create $net ${net_name}_bump]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach bump $bumps {
    lassign $bump name bump_net x y
    if {$bump_net ne $net_name} {
      continue
    }
    set x1 [expr {$x - $landing_width / 2}]
    set y1 [expr {max($y - $landing_length / 2, [$die yMin] + $margin)}]
    set x2 [expr {$x + $landing_width / 2}]
    set y2 [expr {min($y + $landing_length / 2, [$die yMax] - $margin)}]
    odb::dbSBox_create $wire $m9 $x1 $y1 $x2 $y2 STRIPE
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
  }
}

# core grid
# Rails and the M5 and M6 straps repeat the slice's own grid in the top's
# rows. M7 runs over the whole die and meets the slices' M6 pins, and M8
# carries the current from the bump landings across the die.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $::env(PDN_M5) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PDN_M6) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PDN_M7) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
lassign $::env(PDN_M8) width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# slice supply pins
define_pdn_grid -macro -name slices -cells vrf_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# landings to the M8 mesh
define_pdn_grid -name landings -existing
add_pdn_connect -grid landings -layers {M8 M9} -cut_pitch 0.114

pdngen -dont_add_pins

# M7 out of the keep-out
# The M7 straps are drawn through the routing blockage, so they are split at
# the keep-out, and every via in it below M8 is removed.
set m7 [$tech findLayer M7]
set gap [ord::microns_to_dbu 0.5]
set inside {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $keepout]} {
        lappend inside [list $wire $box]
      }
    }
  }
}
foreach item $inside {
  lassign $item wire box
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set bottom [[$box getTechVia] getBottomLayer]
    } else {
      set bottom [$via getBottomLayer]
    }
    if {[$bottom getRoutingLevel] < 8} {
      odb::dbSBox_destroy $box
    }
    continue
  }
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] >= 8} {
    continue
  }
  if {$layer ne $m7} {
    error "[$layer getName] supply wire in the keep-out"
  }
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {[$box yMin] < [$keepout yMin] - $gap} {
    odb::dbSBox_create $wire $m7 $x1 [$box yMin] $x2 [expr {[$keepout yMin] - $gap}] STRIPE
  }
  if {[$box yMax] > [$keepout yMax] + $gap} {
    odb::dbSBox_create $wire $m7 $x1 [expr {[$keepout yMax] + $gap}] $x2 [$box yMax] STRIPE
  }
  odb::dbSBox_destroy $box
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bump list for the bump assignment and the drop analysis
set bump_file [open $::env(OUT_DIR)/bumps.csv w]
puts $bump_file "site,net,x_um,y_um"
foreach bump $bumps {
  lassign $bump name net x y
  puts $bump_file [format "%s,%s,%.3f,%.3f" $name $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $bump_file

save_stage 2_2_pdn
