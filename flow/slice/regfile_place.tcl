# Register file placement ahead of global placement. The entries are found
# from the clock: each clock gate whose name matches REGFILE_GATES, and the
# flops that its output clocks. Flops, gates and the buffers added here are
# fixed, and the gated nets with their gates and buffers are kept from later
# sizing and buffering. The flops themselves are not kept, because the tree
# builder stops at a kept register.
set block [ord::get_db_block]
set db [ord::get_db]

proc outputs {inst} {
  lmap pin [$inst getITerms] {
    expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
  }
}

proc clocked {inst} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# flops clocked by a net, through buffers on it
proc clocked_flops {net} {
  set flops {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      lappend flops $inst
      continue
    }
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1 || [llength [outputs $inst]] != 1} {
      error "clock net [$net getName] reaches [$inst getName], neither a buffer nor a flop's clock"
    }
    lappend flops {*}[clocked_flops [[lindex [outputs $inst] 0] getNet]]
  }
  return $flops
}

# entries as {entry gate flops}, each flop as {bit flop}
set entries {}
foreach gate [$block getInsts] {
  if {![string match $::env(REGFILE_GATES) [$gate getName]]} continue
  if {[llength [outputs $gate]] != 1 || ![regexp {\[([0-9]+)\\?\]} [$gate getName] -> number]} {
    error "[$gate getName] is no entry's clock gate"
  }
  set flops {}
  foreach flop [clocked_flops [[lindex [outputs $gate] 0] getNet]] {
    if {![regexp {\[([0-9]+)\\?\][^\[]*$} [$flop getName] -> bit]} {
      error "no bit number in [$flop getName]"
    }
    lappend flops [list $bit $flop]
  }
  lappend entries [list $number $gate [lsort -integer -index 0 $flops]]
}
if {[llength $entries] == 0} {
  error "no clock gate matches $::env(REGFILE_GATES)"
}
set bits [llength [lindex $entries 0 2]]
foreach entry $entries {
  if {[llength [lindex $entry 2]] != $bits} {
    error "entry [lindex $entry 0] has [llength [lindex $entry 2]] flops, another has $bits"
  }
}

# Synthesis merges the read multiplexers of a few entries into each gate,
# mostly of consecutive entries but not always. Each entry is stacked after
# those it shares the most read gates with.
set members [dict create]
foreach entry $entries {
  foreach pair [lindex $entry 2] {
    foreach load [[[lindex $pair 1] findITerm QN] getNet] {
      foreach pin [$load getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [clocked $inst]} continue
        dict lappend members [$inst getName] [lindex $entry 0]
      }
    }
  }
}
set shared [dict create]
dict for {name numbers} $members {
  set numbers [lsort -integer -unique $numbers]
  foreach a $numbers {
    foreach b $numbers {
      if {$a != $b} {
        dict incr shared "$a $b"
      }
    }
  }
}
set left [lsort -integer [lmap entry $entries {lindex $entry 0}]]
set order {}
while {[llength $left]} {
  set best [lindex $left 0]
  set best_score 0
  foreach candidate $left {
    set score 0
    foreach placed [lrange $order end-2 end] {
      if {[dict exists $shared "$placed $candidate"]} {
        incr score [dict get $shared "$placed $candidate"]
      }
    }
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
}
set by_number [dict create]
foreach entry $entries {
  dict set by_number [lindex $entry 0] $entry
}
set entries [lmap number $order {dict get $by_number $number}]
puts "register file stacking order: $order"

# Bits run in the order of their pins on the lane port, so that each bit's
# column stands below its own pins.
set lanes [lsort -integer -index 1 [lmap pair [lindex $entries 0 2] {
  set bit [lindex $pair 0]
  set bterm [$block findBTerm "$::env(REGFILE_LANE_PORT)\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "no port $::env(REGFILE_LANE_PORT)\[$bit\] for register file bit $bit"
  }
  list $bit [[[lindex [$bterm getBPins] 0] getBBox] xMin]
}]]
set lane [dict create]
foreach pair $lanes {
  dict set lane [lindex $pair 0] [dict size $lane]
}

# rows, and the taps already in them
set rows [lmap pair [lsort -integer -index 1 [lmap row [$block getRows] {
  list $row [lindex [$row getOrigin] 1]
}]] {lindex $pair 0}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_x [lindex [[lindex $rows 0] getOrigin] 0]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set x [lindex [$inst getLocation] 0]
    lappend taps [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set taps [lsort -unique $taps]

# first site at or after x where a cell of this width clears every tap
proc free_x {x width} {
  set x [expr {$::row_x + (($x - $::row_x + $::site_width - 1) / $::site_width) * $::site_width}]
  foreach tap $::taps {
    lassign $tap low high
    if {$x < $high && $x + $width > $low} {
      set x [expr {$::row_x + (($high - $::row_x + $::site_width - 1) / $::site_width) * $::site_width}]
    }
  }
  return $x
}

proc put {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
}

# gates and half buffers
set gate_master [$db findMaster $::env(REGFILE_GATE_CELL)]
set half_master [$db findMaster $::env(REGFILE_HALF_BUFFER)]
foreach {cell master} [list $::env(REGFILE_GATE_CELL) $gate_master $::env(REGFILE_HALF_BUFFER) $half_master] {
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
}
foreach entry $entries {
  [lindex $entry 1] swapMaster $gate_master
}
foreach mterm [$half_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT {set half_input [$mterm getName]}
    OUTPUT {set half_output [$mterm getName]}
  }
}

# A grid of flop slots, as many across as an entry has bits, with a gap in
# the middle for the gate. Flop rows lie PITCH rows apart, and the rows
# between them are left to the write and read logic.
set flop_width [[[lindex $entries 0 2 0 1] getMaster] getWidth]
set gate_width [$gate_master getWidth]
set core [$block getCoreArea]
set span [expr {$bits * $flop_width + $gate_width + 2 * $site_width}]
set x [free_x [expr {([$core xMin] + [$core xMax] - $span) / 2}] $flop_width]
set slots {}
for {set column 0} {$column < $bits} {incr column} {
  if {$column == $bits / 2} {
    set gap [free_x [expr {$x + $site_width}] $gate_width]
    set x [expr {$gap + $gate_width + $site_width}]
  }
  set x [free_x $x $flop_width]
  lappend slots $x
  set x [expr {$x + $flop_width}]
}
set pitch $::env(REGFILE_ROW_PITCH)
set first [expr {([llength $rows] - $pitch * ([llength $entries] - 1) - 1) / 2}]
if {$first < 0} {
  error "[llength $entries] entries at a pitch of $pitch rows need more than [llength $rows] rows"
}

# A gate is too weak to drive its 40 flops within the clock slew limit, so
# each half of an entry gets a buffer, placed in a free row at the middle of
# its half. The gated nets are then kept as they are built here.
proc split_halves {gate flops row} {
  set block [ord::get_db_block]
  set gated [[lindex [outputs $gate] 0] getNet]
  set flops [lsort -integer -index 0 [lmap pair $flops {
    list [lindex [[lindex $pair 1] getLocation] 0] [lindex $pair 1]
  }]]
  set count [llength $flops]
  foreach half {0 1} {
    set name "[$gated getName]_half$half"
    set buffer [odb::dbInst_create $block $::half_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm $::half_input] connect $gated
    [$buffer findITerm $::half_output] connect $net
    set xs {}
    foreach pair [lrange $flops [expr {$half * $count / 2}] [expr {($half + 1) * $count / 2 - 1}]] {
      lassign $pair x flop
      foreach pin [$flop getITerms] {
        if {[$pin getNet] eq $gated} {
          $pin disconnect
          $pin connect $net
        }
      }
      lappend xs $x
    }
    set width [$::half_master getWidth]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] + $::flop_width - $width) / 2}]
    put $buffer $row [free_x $centre $width]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  $gated setDoNotTouch 1
}

# As rows, each entry fills one flop row in lane order, with its gate in the
# gap. As blocks, each entry fills BLOCK_WIDTH slots across and as many flop
# rows as that takes, with its gate in the free row at the block's middle.
set index 0
foreach entry $entries {
  lassign $entry number gate flops
  switch $::env(REGFILE_ARRANGEMENT) {
    rows {
      set row [expr {$first + $pitch * $index}]
      foreach pair $flops {
        put [lindex $pair 1] [lindex $rows $row] [lindex $slots [dict get $lane [lindex $pair 0]]]
      }
      put $gate [lindex $rows $row] $gap
      split_halves $gate $flops [lindex $rows [expr {$row + 1}]]
    }
    blocks {
      # The grid is one entry wide, so it holds as many blocks across as a
      # block has flop rows.
      set across $::env(REGFILE_BLOCK_WIDTH)
      set down [expr {$bits / $across}]
      set block_row [expr {$index / $down}]
      set block_column [expr {$index % $down}]
      set xs {}
      foreach pair $flops {
        set position [dict get $lane [lindex $pair 0]]
        set row [expr {$first + $pitch * ($down * $block_row + $position / $across)}]
        set x [lindex $slots [expr {$across * $block_column + $position % $across}]]
        put [lindex $pair 1] [lindex $rows $row] $x
        lappend xs $x
      }
      set middle [lindex $rows [expr {$first + $pitch * ($down * $block_row + $down / 2) + 1}]]
      set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] + $flop_width - $gate_width) / 2}]
      put $gate $middle [free_x $centre $gate_width]
      split_halves $gate $flops $middle
    }
    default {
      error "unknown register file arrangement $::env(REGFILE_ARRANGEMENT)"
    }
  }
  incr index
}

# Left to itself, the tree builder drove the column of entry gates with
# leaves of 3 to 10 gates, and which one it chose followed the placement of
# the rest of the slice. A spine of fixed buffers, one for each SPINE_FANOUT
# gates in stacking order, stands in the free row beside the middle gate of
# its group, so the builder sees a few sinks there instead of 80.
if {$::env(REGFILE_ARRANGEMENT) eq "rows"} {
  set fanout $::env(REGFILE_SPINE_FANOUT)
  set spine_master [$db findMaster $::env(REGFILE_SPINE_BUFFER)]
  if {$spine_master eq "NULL"} {
    error "no cell $::env(REGFILE_SPINE_BUFFER)"
  }
  for {set group 0} {$group * $fanout < [llength $entries]} {incr group} {
    set members [lrange $entries [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
    set buffer [odb::dbInst_create $block $spine_master "regfile_spine${group}_buffer"]
    set net [odb::dbNet_create $block "regfile_spine$group"]
    $net setSigType CLOCK
    foreach entry $members {
      foreach pin [[lindex $entry 1] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
          set clock [$pin getNet]
          $pin disconnect
          $pin connect $net
        }
      }
    }
    foreach pin [$buffer getITerms] {
      switch [[$pin getMTerm] getIoType] {
        INPUT {$pin connect $clock}
        OUTPUT {$pin connect $net}
      }
    }
    set middle [expr {$first + $pitch * ($group * $fanout + [llength $members] / 2) + 1}]
    put $buffer [lindex $rows $middle] [free_x $gap [$spine_master getWidth]]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
set regfile_gates [lmap entry $entries {lindex $entry 1}]
puts "register file: [llength $entries] entries of $bits flops placed as $::env(REGFILE_ARRANGEMENT)"
