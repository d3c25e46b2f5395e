# Chains 16 and 17 by location after global placement. Chain 16 takes the
# western half of the core flops, chain 17 the clk_reg flops and then the
# eastern half, so it passes from clk_reg to clk once, through a lockup
# latch. Within each half the chain runs through upright columns in a
# serpentine from the die's edge inwards, so that it ends near the scan
# pins and the long wire is the one into its first flop, which carries no
# functional budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {$::env(SCAN_COLUMN) * $dbu}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through clock gates and repeaters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from $cell [$inst getName]"
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

proc serpentine {flops middle column} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {int(abs([lindex $flop 1] - $middle) / $column)}] $flop
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $columns]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 2 [dict get $columns $index]]
  }
  return $ordered
}

# scan flops by clock
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk {lappend core_flops [list $inst $x $y]}
    clk_reg {lappend port_flops [list $inst $x $y]}
    default {error "scan flop [$inst getName] on clock $source"}
  }
}
set total [expr {[llength $core_flops] + [llength $port_flops]}]
set west_count [expr {$total / 2}]
if {[llength $port_flops] > $total - $west_count} {
  error "[llength $port_flops] clk_reg flops do not fit in one chain"
}

# split of the core flops at the x that balances the chains
set core_flops [lsort -integer -index 1 $core_flops]
set west [lrange $core_flops 0 [expr {$west_count - 1}]]
set east [lrange $core_flops $west_count end]
set split [lindex $east 0 1]

set port_ordered [serpentine $port_flops $split $column]
set chains [list \
  16 [lreverse [serpentine $west $split $column]] {} \
  17 [lreverse [serpentine $east $split $column]] $port_ordered]

# lockup latch at the end of the clk_reg part
# It is transparent while the clock of the last clk_reg flop is low, so that
# flop's shift value reaches the first clk flop half a cycle later and the
# skew between the two trees cannot eat the hold margin.
set lockup ""
if {[llength $port_ordered] > 0} {
  set last [lindex $port_ordered end 0]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_CELL)] scan_lockup_17]
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  $lockup setLocation {*}[$last getLocation]
  $lockup setPlacementStatus PLACED
}

proc link {flops previous} {
  foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }
  return $previous
}

foreach {chain core port} $chains {
  set port_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_term connect $previous
  }
  if {[llength $port] > 0} {
    set previous [link $port $previous]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$lockup findITerm Q] connect $previous
  }
  set previous [link $core $previous]

  # The output was tied low through its port buffer. The buffer stays and
  # takes the chain's end instead.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $out_term disconnect
    $out_term connect $previous
  }
  puts "scan chain $chain: [expr {[llength $port] + [llength $core]}] flops, [llength $port] on clk_reg"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set unused 0
    }
  }
  if {$unused} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
