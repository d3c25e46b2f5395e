set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc microns {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc seconds_since {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# A pin shape counts as on its layer's tracks when its centre line lies on
# one. The router can still reach a pin between tracks, at some cost.
proc check_tracks {inst} {
  set block [ord::get_db_block]
  set transform [$inst getTransform]
  set off_track 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set rect [$box getBox]
        $transform apply $rect
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          fail "pin [$mterm getName] is on [$layer getName], which has no tracks"
          incr off_track
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set axis x
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [$grid getGridX]
        } else {
          set axis y
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          fail "pin [$mterm getName] off the [$layer getName] tracks at $axis = [microns $centre] um"
          incr off_track
        }
      }
    }
  }
  return $off_track
}

# metal shapes of a net's wire, and the pairs of shapes that a via joins
proc wire_shapes {net} {
  set rects {}
  set links {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $rects $links]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {![$shape isVia]} {
      lappend rects [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set via [$shape getTechVia]
    set dx [expr {[$box xMin] - [[$via getBBox] xMin]}]
    set dy [expr {[$box yMin] - [[$via getBBox] yMin]}]
    set first [llength $rects]
    foreach via_box [$via getBoxes] {
      if {[[$via_box getTechLayer] getType] ne "ROUTING"} continue
      if {[llength $rects] > $first} {
        lappend links [list $first [llength $rects]]
      }
      lappend rects [list [[$via_box getTechLayer] getName] [expr {[$via_box xMin] + $dx}] \
        [expr {[$via_box yMin] + $dy}] [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
    }
  }
  list $rects $links
}

proc touch {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b other bx1 by1 bx2 by2
  expr {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc root {parents item} {
  upvar $parents parent
  while {$parent($item) != $item} {
    set item $parent($item)
  }
  return $item
}

# Opens are found from the stored wire and the pin shapes alone: the net
# must be one piece of metal that holds every pin of the net.
proc check_net {net} {
  lassign [wire_shapes $net] rects links
  if {![llength $rects]} {
    fail "net [$net getName] is not routed"
    return 0
  }

  set pins {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [$geometry getBox]
        $transform apply $box
        lappend pins [list [llength $rects] "pin [[$iterm getMTerm] getName]"]
        lappend rects [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [llength $rects] "port [$bterm getName]"]
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  foreach link $links {
    set parent([root parent [lindex $link 0]]) [root parent [lindex $link 1]]
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touch [lindex $rects $i] [lindex $rects $j]]} {
        set parent([root parent $i]) [root parent $j]
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    dict set pieces [root parent $i] 1
  }
  if {[dict size $pieces] == 1} {
    return 1
  }
  set main [root parent [lindex $pins 0 0]]
  set apart [lmap pin $pins {
    if {[root parent [lindex $pin 0]] eq $main} continue
    lindex $pin 1
  }]
  fail "net [$net getName] is open: [dict size $pieces] pieces of metal[expr {[llength $apart] ?
    ", [join $apart {, }] apart from [lindex $pins 0 1]" : ""}]"
  return 0
}

# every signal net of the instance in one piece
proc check_nets {inst} {
  set whole 0
  set faults 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "pin [[$iterm getMTerm] getName] has no net"
      incr faults
    } elseif {[check_net $net]} {
      incr whole
    } else {
      incr faults
    }
  }
  puts "nets routed in one piece: $whole, open or not routed: $faults"
  return $faults
}

# Every line of the report must belong to a listed violation, so that a
# report in another form cannot pass as empty.
proc read_violations {report} {
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set count 0
  set entry 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr count
      set entry 1
    } elseif {[string trim $line] ne "" && !($entry && [regexp {^\s+(srcs:|bbox =|comment:)} $line])} {
      fail "unparsed line in [file tail $report]: $line"
      incr count
    }
  }
  return $count
}

proc check_rules {report} {
  drt::check_drc -output_file $report
  set count [read_violations $report]
  puts "violations found by the rule check: $count"
  if {$count} {
    fail "$count violations in the routed wrapper, listed in [file tail $report]"
  }
  return $count
}
