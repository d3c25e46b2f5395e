source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
set block [ord::get_db_block]

# The tree is walked from each clock's source port through buffers,
# inverters and clock gates down to the registers' clock pins, and not
# taken from the nets' sig type, so that a net the builder or synthesis left
# untyped is still counted. A clock reaching any other pin stops the count.
proc lib_cell {master} {
  if {![dict exists $::lib_cells $master]} {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] != 1} {
      error "cell $master has [llength $cells] library cells"
    }
    dict set ::lib_cells $master [lindex $cells 0]
  }
  return [dict get $::lib_cells $master]
}
set lib_cells [dict create]

proc outputs {inst} {
  lmap pin [$inst getITerms] {
    expr {[$pin isOutputSignal] ? $pin : [continue]}
  }
}

set builder {}
set fixed {}
set gates {}
set dummy_loads {}
set registers 0

set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock [get_name $clock] has no net at its source [get_full_name $source]"
    }
    lappend nets [$port getNet]
  }
}
if {[llength $nets] == 0} {
  error "no clock source in $::env(SDC)"
}

set seen [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set cell [lib_cell $master]
    set port [get_lib_pins -quiet [get_full_name $cell]/[[$pin getMTerm] getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set driven {}
      foreach output [outputs $inst] {
        set load [$output getNet]
        if {$load ne "NULL" && [llength [$load getITerms]] + [llength [$load getBTerms]] > 1} {
          lappend driven $load
        }
      }
      if {[llength $driven] == 0} {
        lappend dummy_loads [$inst getName]
        continue
      }
      # the register file's half and spine buffers, placed and kept before the tree
      if {[string match *_buffer [$inst getName]]} {
        if {![$inst isDoNotTouch]} {
          error "[$inst getName] is named as a fixed buffer but is not kept"
        }
        lappend fixed [$inst getName]
      } else {
        lappend builder [$inst getName]
      }
      lappend nets {*}$driven
    } elseif {[get_property $cell is_clock_gate] && $port ne "" && [get_property $port is_clock]} {
      lappend gates [$inst getName]
      foreach output [outputs $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {$port ne "" && [get_property $port is_register_clock]} {
      incr registers
    } else {
      error "clock net [$net getName] reaches [$inst getName]/[[$pin getMTerm] getName] ($master),\
        neither a buffer, an inverter, a clock gate nor a register's clock pin"
    }
  }
}
if {$registers == 0} {
  error "the clock reaches no register"
}

set handle [open $::env(TREE_SIZE) w]
puts $handle "builder [llength $builder]"
puts $handle "fixed [llength $fixed]"
puts $handle "total [expr {[llength $builder] + [llength $fixed]}]"
puts $handle "clock_gates [llength [lsort -unique $gates]]"
puts $handle "registers $registers"
puts $handle "dummy_loads [llength $dummy_loads]"
close $handle
puts "clock tree of [$block getName]: [llength $builder] buffers from the builder, [llength $fixed] fixed,\
  [llength [lsort -unique $gates]] clock gates, $registers register clock pins"
