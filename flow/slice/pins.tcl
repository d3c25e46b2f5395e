source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_depth $::env(PIN_DEPTH)

proc bits {port low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# Each byte's pins stand together, byte 0 to the west, so the top's lanes and
# the slice's bit columns run straight. Residue bits go with their byte.
proc byte_group {ports byte with_residue} {
  set names {}
  foreach port $ports {
    lappend names {*}[bits $port [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    if {$with_residue} {
      lappend names {*}[bits $port [expr {32 + 2 * $byte}] [expr {33 + 2 * $byte}]]
    }
  }
  return $names
}

# spine edge: element buses around the control, with the clock in the middle
set spine_data {xbar_data rd0_data rd1_data}
set control [concat rst rd0_en [bits rd0_addr 0 6] rd1_en [bits rd1_addr 0 6] rd2_en [bits rd2_addr 0 6] \
  clk ex_valid [bits ex_kind 0 2] ex_amt_src [bits ex_imm 0 4] [bits ex_vd 0 6] \
  inj_wb [bits inj_wb_byte 0 1] inj_sa inj_st [bits inj_st_byte 0 1] chk_st chk_sa chk_wb]
set spine [concat [byte_group $spine_data 0 1] [byte_group $spine_data 1 1] $control \
  [byte_group $spine_data 2 1] [byte_group $spine_data 3 1]]

# outer edge: load and store bytes around the load address and scan pins
set outer_data {ld_data st_data}
set middle [concat ld_we [bits ld_vd 0 6] scan_en scan_mode \
  [lindex [bits scan_in 0 1] 0] [lindex [bits scan_out 0 1] 0] \
  [lindex [bits scan_in 0 1] 1] [lindex [bits scan_out 0 1] 1]]
set outer [concat [byte_group $outer_data 0 0] [byte_group $outer_data 1 0] $middle \
  [byte_group $outer_data 2 0] [byte_group $outer_data 3 0]]

# the plan must name every port once
set planned [lsort [concat $spine $outer]]
set ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {$planned ne $ports} {
  error "pin plan and ports differ: [llength $planned] planned, [llength $ports] ports"
}

# Free tracks keep clear of the straps on the pin layer by their spacing.
set keep_out {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend keep_out [list [expr {double([$wire xMin]) / $dbu - 0.1}] [expr {double([$wire xMax]) / $dbu + 0.1}]]
      }
    }
  }
}
set tracks {}
set low [expr {double([$die xMin]) / $dbu + 1.0}]
set high [expr {double([$die xMax]) / $dbu - 1.0}]
foreach x [[$block findTrackGrid $layer] getGridX] {
  set x [expr {double($x) / $dbu}]
  if {$x < $low || $x > $high} continue
  set clear 1
  foreach band $keep_out {
    if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}

# pins spread evenly over the free tracks in plan order
foreach {edge names} [list north $spine south $outer] {
  if {[llength $names] > [llength $tracks]} {
    error "$edge edge: [llength $names] pins for [llength $tracks] tracks"
  }
  if {$edge eq "north"} {
    set y [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]
  } else {
    set y [expr {double([$die yMin]) / $dbu + $pin_depth / 2}]
  }
  set step [expr {double([llength $tracks] - 1) / ([llength $names] - 1)}]
  set i 0
  foreach name $names {
    set x [lindex $tracks [expr {int(round($i * $step))}]]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] -pin_size [list $pin_width $pin_depth]
    incr i
  }
}

save_stage 2_3_pins
