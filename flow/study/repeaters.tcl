foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set sizes $::env(SIZES)
set vts $::env(VTS)
set spacings $::env(SPACINGS)
set stages $::env(STAGES)
set first $::env(FIRST_MEASURED)
set out $::env(OUT_DIR)

# one chain of repeaters for each cell and spacing
set chains {}
foreach size $sizes {
  foreach vt $vts {
    foreach spacing $spacings {
      lappend chains [list ${size}_ASAP7_75t_$vt $spacing]
    }
  }
}

set netlist [open $out/repeaters.v w]
puts $netlist "module repeaters ("
set ports {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  lappend ports "  input a$c" "  output y$c"
}
puts $netlist "[join $ports ",\n"]\n);"
for {set c 0} {$c < [llength $chains]} {incr c} {
  set cell [lindex $chains $c 0]
  for {set k 1} {$k < $stages} {incr k} {
    puts $netlist "  wire c${c}_n$k;"
  }
  for {set k 0} {$k < $stages} {incr k} {
    set in [expr {$k == 0 ? "a$c" : "c${c}_n$k"}]
    set y [expr {$k == $stages - 1 ? "y$c" : "c${c}_n[expr {$k + 1}]"}]
    puts $netlist "  $cell c${c}_b$k (.A($in), .Y($y));"
  }
}
puts $netlist "endmodule"
close $netlist

read_verilog $out/repeaters.v
link_design repeaters

# Chains run east along rows 1.08 um apart. Every stage is the same cell in
# the same orientation, so the pin-to-pin wire is exactly the spacing.
set longest [lindex [lsort -real $spacings] end]
set width [expr {$longest * $stages + 20}]
set height [expr {1.08 * [llength $chains] + 10}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
set block [ord::get_db_block]
for {set c 0} {$c < [llength $chains]} {incr c} {
  set spacing [lindex $chains $c 1]
  set y [ord::microns_to_dbu [expr {5.0 + 1.08 * $c}]]
  for {set k 0} {$k < $stages} {incr k} {
    set inst [$block findInst c${c}_b$k]
    $inst setLocation [ord::microns_to_dbu [expr {5.0 + $spacing * $k}]] $y
    $inst setPlacementStatus PLACED
  }
}

# constraints of the top: late derate at SS, ports far from the chains' ends
source $::env(RC_TCL)
create_clock -name line -period 10000
set_input_delay 0 -clock line [all_inputs]
set_output_delay 0 -clock line [all_outputs]
set_input_transition $::env(INPUT_SLEW) [all_inputs]
set_load 2 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

proc leakage {inst} {
  utl::teeStringBegin
  report_power -instances [get_cells $inst]
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [lindex $line 4] eq $inst} {
      return [expr {[lindex $line 2] * 1e9}]
    }
  }
  error "no leakage reported for $inst"
}

set table [open $out/repeaters.csv w]
puts $table "layer,cell,spacing_um,stage_ps,ps_per_mm,rise_ps,fall_ps,settle_ps,slew_ps,input_cap_ff,wire_ohm_per_um,wire_ff_per_um,leakage_nw"
foreach layer $::env(LAYERS) {
  # the placement estimate prices every signal wire at the kit's mean layer
  if {$layer eq "estimate"} {
    source $::env(RC_TCL)
  } else {
    set_wire_rc -signal -layer $layer
  }
  estimate_parasitics -placement
  set wire_ohm [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]
  set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
  for {set c 0} {$c < [llength $chains]} {incr c} {
    lassign [lindex $chains $c] cell spacing
    set last [expr {$stages - 2}]
    set middle [expr {($first + $last) / 2}]
    set delays {}
    foreach edge {rise fall} {
      set start [get_property [get_pins c${c}_b$first/A] arrival_max_$edge]
      set mid [get_property [get_pins c${c}_b$middle/A] arrival_max_$edge]
      set end [get_property [get_pins c${c}_b$last/A] arrival_max_$edge]
      if {![string is double -strict $end] || abs($end) > 1e9} {
        error "chain $c ($cell at $spacing um) has no arrival on $layer"
      }
      # The chain has settled when both halves of the measured span agree.
      set early [expr {($mid - $start) / ($middle - $first)}]
      set late [expr {($end - $mid) / ($last - $middle)}]
      lappend delays [expr {($end - $start) / ($last - $first)}] [expr {abs($late - $early)}]
    }
    lassign $delays rise rise_settle fall fall_settle
    set stage [expr {max($rise, $fall)}]
    set slew [get_property [get_pins c${c}_b$last/A] slew_max]
    set cap [get_property [get_lib_pins */$cell/A] capacitance]
    puts $table [format "%s,%s,%g,%.2f,%.1f,%.2f,%.2f,%.2f,%.1f,%.3f,%.5f,%.5f,%.3f" $layer $cell $spacing $stage \
      [expr {1000.0 * $stage / $spacing}] $rise $fall [expr {max($rise_settle, $fall_settle)}] $slew $cap \
      $wire_ohm $wire_cap [leakage c${c}_b$middle]]
  }
}
close $table
puts "repeater study: [llength $chains] chains of $stages stages on $::env(LAYERS), table $out/repeaters.csv"
