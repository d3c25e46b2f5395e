read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set level $::env(LEVEL)
set failures 0
set passes 0

proc result {ok name detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# edge of the die nearest a pin
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set best ""
  set nearest ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {edge distance} [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
                                    S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]] {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $edge
        }
      }
    }
  }
  return $best
}

# every signal pin on its planned edge, on a layer the level may use
proc check_pin_sides {plan top_layer} {
  set misplaced {}
  set unplanned {}
  set too_high {}
  set checked 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $plan {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    if {$wanted eq ""} {
      lappend unplanned $name
      continue
    }
    incr checked
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} {
      lappend misplaced "$name on $edge, planned $wanted"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[[$::block getTech] findLayer $top_layer] getRoutingLevel]} {
          lappend too_high $name
        }
      }
    }
  }
  result [expr {$checked > 0 && [llength $misplaced] == 0}] pin_sides \
    "$checked pins checked, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
  result [expr {[llength $unplanned] == 0}] pin_plan "[llength $unplanned] pins in no group [lrange $unplanned 0 4]"
  result [expr {[llength $too_high] == 0}] pin_layers "[llength $too_high] pins above $top_layer [lrange $too_high 0 4]"
}

# supply straps of the level stay at or below its top supply layer
proc check_grid_layers {top_layer} {
  set limit [[[$::block getTech] findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
          lappend high [$layer getName]
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] grid_layers "[llength $high] supply shapes above $top_layer"
}

# next scan flop on a chain: the first SI pin reached from a net, through
# repeaters and lockup latches only, since repair also buffers the flops'
# functional fanout on the same nets
proc next_chain_flop {net seen} {
  set queue [list $net]
  set visited {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
        return $inst
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

# scan chains: every chain traced from its scan input, no synchronizer flop in it
proc check_chains {expected sync_pattern} {
  set lengths {}
  set bad {}
  foreach bterm [$::block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL" && $length < 100000} {
      set inst [next_chain_flop $net $seen]
      if {$inst eq "NULL"} {
        break
      }
      dict set seen [$inst getName] 1
      incr length
      if {[string match $sync_pattern [$inst getName]]} {
        lappend bad [$inst getName]
      }
      set net "NULL"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net [$out getNet]
        }
      }
    }
    lappend lengths $length
  }
  set sync_scan {}
  foreach inst [$::block getInsts] {
    if {[string match $sync_pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend sync_scan [$inst getName]
    }
  }
  set stitched [expr {[llength $lengths] > 0 && [tcl::mathfunc::min {*}$lengths] > 0}]
  result [expr {[llength $lengths] == $expected && $stitched}] chains "[llength $lengths] chains of $expected, lengths $lengths"
  if {$stitched} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {($longest - $shortest) <= 0.1 * $longest}] chain_balance "lengths $shortest to $longest, limit 10%"
  }
  result [expr {[llength $bad] == 0 && [llength $sync_scan] == 0}] synchronizers_out_of_chains \
    "[llength $bad] synchronizer flops in a chain, [llength $sync_scan] made scan flops [lrange [concat $bad $sync_scan] 0 4]"
}

# clock port behind a clock pin, through clock gates and repeaters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Chain elements reached from a net through repeaters: scan inputs, lockup
# latch inputs and scan output ports. A chain must reach exactly one.
proc chain_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $cell] && $depth < 8} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The top's chains are traced from scan_in to their own scan_out, counting
# flops, clock changes and the lockup latches between them.
proc check_top_chains {chains sync_pattern} {
  set lengths {}
  set faults {}
  set sync_in_chain {}
  set crossings {}
  set stitched 0
  foreach chain $chains {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clock ""
    set latch ""
    set end ""
    while {$net ne "NULL" && $length < 100000} {
      set loads [chain_loads $net 0]
      if {[llength $loads] != 1} {
        lappend faults "chain $chain forks or ends after $length flops ([llength $loads] loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "latch"} {
        set latch [clock_source [$object findITerm CLK]]
        set net [output_net $object]
        continue
      }
      incr length
      if {[string match $sync_pattern [$object getName]]} {
        lappend sync_in_chain [$object getName]
      }
      set source [clock_source [$object findITerm CLK]]
      if {$clock ne "" && $source ne $clock} {
        lappend crossings "$chain:$clock>$source"
        if {$latch ne $clock} {
          lappend faults "chain $chain passes from $clock to $source without a lockup latch on $clock"
        }
      }
      set clock $source
      set latch ""
      set net [output_net $object]
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at '$end'"
    }
    lappend lengths $length
    incr stitched $length
  }
  set scan_flops 0
  set sync_scan {}
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[string match $sync_pattern [$inst getName]]} {
        lappend sync_scan [$inst getName]
      }
    }
  }
  result [expr {[llength $faults] == 0 && [tcl::mathfunc::min {*}$lengths] > 0}] chains \
    "chains $chains, lengths $lengths [lrange $faults 0 2]"
  result [expr {$stitched == $scan_flops}] chain_coverage "$stitched of $scan_flops scan flops in the chains"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] chain_balance \
    "lengths $shortest to $longest, limit 10%"
  set once 1
  foreach chain $chains {
    if {[llength [lsearch -all $crossings $chain:*]] > 1} {
      set once 0
    }
  }
  result $once chain_clocks "clock changes [expr {[llength $crossings] ? $crossings : {none}}], at most one a chain"
  result [expr {[llength $sync_in_chain] == 0 && [llength $sync_scan] == 0}] synchronizers_out_of_chains \
    "[llength $sync_in_chain] synchronizer flops in a chain, [llength $sync_scan] made scan flops [lrange [concat $sync_in_chain $sync_scan] 0 4]"
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "level $level, die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

if {$level eq "slice"} {
  # utilization of the core by cells and taps
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [string match CORE* [$master getType]]} {
      if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
      }
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $area / $core_area}]
  result [expr {abs($utilization - 52.0) <= 2.0}] utilization [format "%.1f%% of the core, planned 52%% within 2 points" $utilization]

  set ratio [expr {double([$core dx]) / [$core dy]}]
  result [expr {$ratio >= 0.95 && $ratio <= 1.05}] near_square [format "core %s x %s um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

  check_pin_sides {
    clk N rst N rd*_en N rd*_addr* N ex_* N inj_* N xbar_data* N rd0_data* N rd1_data* N chk_* N
    ld_* S st_data* S scan_* S
  } M6
  check_grid_layers M6
  result [expr {$::env(SIGNAL_LAYERS) eq "M2-M6"}] routing_layers "signal layers $::env(SIGNAL_LAYERS), planned M2-M6"
  check_chains 2 *sync*
} else {
  # slices in two rows of four, spine edges facing
  set slices {}
  foreach k {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice_$k]
    if {$inst eq "NULL"} {
      result 0 slices "u_slice_$k missing"
      continue
    }
    lappend slices $k [box_of [$inst getBBox]] [$inst getOrient]
  }
  set rows_ok 1
  set detail {}
  foreach {k box orient} $slices {
    set wanted [expr {$k < 4 ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      set rows_ok 0
      lappend detail "u_slice_$k $orient, planned $wanted"
    }
  }
  set south [lmap {k box orient} $slices {if {$k >= 4} continue; set box}]
  set north [lmap {k box orient} $slices {if {$k < 4} continue; set box}]
  foreach row [list $south $north] {
    for {set i 1} {$i < [llength $row]} {incr i} {
      if {[lindex $row $i 0] <= [lindex $row [expr {$i - 1}] 0] || [lindex $row $i 1] != [lindex $row 0 1]} {
        set rows_ok 0
        lappend detail "row out of order at slice $i"
      }
    }
  }
  if {[lindex $north 0 1] <= [lindex $south 0 3]} {
    set rows_ok 0
    lappend detail "north row not above the south row"
  }
  result [expr {[llength $slices] == 24 && $rows_ok}] slice_rows "orientation and order [join $detail {, }]"

  # channels between slices in a row
  set widths {}
  foreach row [list $south $north] {
    for {set i 1} {$i < [llength $row]} {incr i} {
      lappend widths [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]]
    }
  }
  set channels_ok [expr {[llength $widths] == 6}]
  foreach width $widths {
    if {$width <= 0 || $width > 12.0} {
      set channels_ok 0
    }
  }
  result $channels_ok channels "widths $widths um, limit 12"

  # keep-out: size, place, blockages, contents
  set spine_centre [expr {([lindex $south 0 3] + [lindex $north 0 1]) / 2}]
  set wanted_x [expr {([$die xMin] + [$die xMax]) / 2 + [ord::microns_to_dbu $::env(BUMP_PITCH)]}]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    set side [ord::microns_to_dbu $::env(KEEPOUT)]
    if {[lindex $box 2] - [lindex $box 0] == $side && [lindex $box 3] - [lindex $box 1] == $side} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    result 0 keepout "no placement blockage of $::env(KEEPOUT) um square"
  } else {
    set centre_x [expr {([lindex $keepout 0] + [lindex $keepout 2]) / 2}]
    set centre_y [expr {([lindex $keepout 1] + [lindex $keepout 3]) / 2}]
    set tolerance [ord::microns_to_dbu 0.5]
    result [expr {abs($centre_x - $wanted_x) <= $tolerance && abs($centre_y - $spine_centre) <= $tolerance}] keepout_place \
      "centre [um $centre_x] [um $centre_y], planned [um $wanted_x] [um $spine_centre]"

    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[box_of $box] eq $keepout && [$box getTechLayer] ne "NULL"} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set found {}
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer in $covered} {
        lappend found $layer
      } else {
        lappend missing $layer
      }
    }
    if {[llength $missing] == 0} {
      result 1 keepout_routing "routing blockage found on [join $found { }]"
    } else {
      result 0 keepout_routing "routing blockage missing on [join $missing { }]"
    }

    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [box_of [$inst getBBox]] $keepout]} {
        lappend inside [$inst getName]
      }
    }
    result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances inside [lrange $inside 0 4]"

    set low_straps 0
    set limit [[[$block getTech] findLayer M8] getRoutingLevel]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            continue
          }
          set layer [$wire getTechLayer]
          if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $limit && [overlaps [box_of $wire] $keepout]} {
            incr low_straps
          }
        }
      }
    }
    result [expr {$low_straps == 0}] keepout_straps "$low_straps supply shapes below M8 inside"
  }

  check_pin_sides {
    clk W rst_n W op_bus* W ld_* W
    st_* E retry_* E
    clk_reg S rst_reg_n S reg_* S scan_* S
  } M7
  result [expr {$::env(SIGNAL_LAYERS) eq "M2-M7"}] routing_layers "signal layers $::env(SIGNAL_LAYERS), planned M2-M7"

  # port registers: every region keeps its group, and every member lies inside
  set empty {}
  set outside {}
  set members 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      lappend empty [$region getName]
      continue
    }
    set boxes [lmap box [$region getBoundaries] {box_of $box}]
    foreach group $groups {
      foreach inst [$group getInsts] {
        incr members
        set placed [box_of [$inst getBBox]]
        set inside 0
        foreach box $boxes {
          if {[lindex $placed 0] >= [lindex $box 0] && [lindex $placed 1] >= [lindex $box 1] &&
              [lindex $placed 2] <= [lindex $box 2] && [lindex $placed 3] <= [lindex $box 3]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend outside [$inst getName]
        }
      }
    }
  }
  set regions [llength [$block getRegions]]
  result [expr {$regions > 0 && [llength $empty] == 0 && [llength $outside] == 0}] port_regions \
    "$regions regions, $members cells, [llength $empty] regions without cells [lrange $empty 0 4], [llength $outside] cells outside [lrange $outside 0 4]"

  check_top_chains {16 17} *sync*
}

puts "$passes passed, $failures failed"
if {$failures > 0 || $passes == 0} {
  exit 1
}
