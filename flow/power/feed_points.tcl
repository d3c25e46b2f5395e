# feed points
# With a bump list each net is fed at one square of the landing's width on
# M9 at every bump of that net, and otherwise over the block pins, which
# must all lie on the net's highest layer.
set sources [dict create]
foreach net {VDD VSS} {
  if {$::env(BUMPS) ne ""} {
    set file [open $::env(BUMPS)]
    set header [gets $file]
    if {$header ne "site,net,x_um,y_um"} {
      puts "FAIL $::env(BUMPS) header not understood: $header"
      exit 1
    }
    set vsrc [open $::env(OUT_DIR)/$net.vsrc w]
    while {[gets $file line] >= 0} {
      lassign [split $line ,] site bump_net x y
      if {$bump_net eq $net} {
        puts $vsrc "$x, $y, $::env(SOURCE_SIZE), [expr {$net eq "VDD" ? $volts : 0.0}]"
        dict incr sources $net
      }
    }
    close $file
    close $vsrc
  } else {
    set pin_layers {}
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getRoutingLevel]
          dict incr sources $net
        }
      }
    }
    set wire_levels {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend wire_levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    if {[llength [lsort -unique $pin_layers]] != 1
        || [lindex $pin_layers 0] != [tcl::mathfunc::max {*}$wire_levels]} {
      puts "FAIL the pins of $net are not all on its highest layer: levels [lsort -unique $pin_layers]"
      exit 1
    }
  }
  if {![dict exists $sources $net]} {
    puts "FAIL no feed point for $net"
    exit 1
  }
}
