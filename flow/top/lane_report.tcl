source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
read_constraints $::env(SDC)

set block [ord::get_db_block]
set min_length $::env(LANE_MIN_LENGTH)

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
      lappend found $iterm
    }
  }
  return $found
}

proc worst_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# the timer unescapes the layout's names, so registers are keyed by the latter
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc kind {inst} {
  expr {[dict exists $::registers [$inst getName]] ? "register" : "logic"}
}

# A lane is the path of buffers and inverters between a slice pin and the
# first other cell behind or ahead of it, which is a register or the last
# gate of the decode logic. The router's own wire is not known at placement,
# so a lane's length is the sum of the Manhattan hops between its pins.
proc lane_row {class slice pin source chain sink} {
  set points [list [pin_point $source]]
  set cells {}
  foreach inst $chain {
    lappend points [pin_point [lindex [signal_iterms $inst INPUT] 0]]
    lappend cells [[$inst getMaster] getName]
  }
  lappend points [pin_point $sink]
  set length 0.0
  set hops {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    set hop [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
    set length [expr {$length + $hop}]
    lappend hops [format %.1f $hop]
  }
  set direct [distance [lindex $points 0] [lindex $points end]]
  set delay [expr {[worst_arrival $sink] - [worst_arrival $source]}]
  set slack [get_property [sta::db_to_sta_pin $sink] slack_max]
  set end [expr {$class eq "st_data" ? [$sink getInst] : [$source getInst]}]
  format "%s,%s,%s,%s,%s,%s,%.1f,%.1f,%d,%s,%s,%.1f,%.1f,%s" $class $slice $pin [kind $end] [iterm_name $source] \
    [iterm_name $sink] $length $direct [llength $chain] [join $cells " "] [join $hops " "] $delay $slack [join [lmap inst $chain {$inst getName}] " "]
}

set rows {}
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vrf_slice"} continue
  set slice [$inst getName]

  # inputs: walk back through repeaters to the cell that launches the lane
  foreach sink [signal_iterms $inst INPUT] {
    set pin [[$sink getMTerm] getName]
    if {[regexp {^(clk|scan_|rst)} $pin] || [$sink getNet] eq "NULL"} continue
    set chain {}
    set net [$sink getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![repeater $driver_inst]} break
      set chain [linsert $chain 0 $driver_inst]
      set net [[lindex [signal_iterms $driver_inst INPUT] 0] getNet]
    }
    if {$driver eq "NULL"} {
      incr skipped
      continue
    }
    regsub {\[[0-9]+\]$} $pin "" class
    lappend rows [lane_row $class $slice $pin $driver $chain $sink]
  }

  # store data: walk forward through repeaters while the lane does not fork
  foreach source [signal_iterms $inst OUTPUT] {
    set pin [[$source getMTerm] getName]
    if {![string match st_data* $pin] || [$source getNet] eq "NULL"} continue
    set chain {}
    set net [$source getNet]
    set sink NULL
    while 1 {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set load_inst [$load getInst]
      if {[repeater $load_inst]} {
        lappend chain $load_inst
        set net [[lindex [signal_iterms $load_inst OUTPUT] 0] getNet]
        continue
      }
      set sink $load
      break
    }
    if {$sink eq "NULL"} {
      incr skipped
      continue
    }
    lappend rows [lane_row st_data $slice $pin $source $chain $sink]
  }
}

set kept [lmap row $rows {expr {[lindex [split $row ,] 6] >= $min_length ? $row : [continue]}}]
if {[llength $kept] == 0} {
  error "no lane of $min_length um or longer found"
}
set file [open $::env(LANES_CSV) w]
puts $file "class,slice,pin,end,source,sink,length_um,direct_um,repeaters,cells,hops_um,delay_ps,slack_ps,names"
puts $file [join $kept "\n"]
close $file
puts "lanes: [llength $rows] traced, [llength $kept] of $min_length um or longer, $skipped pins undriven or forked"
