source $::env(FLOW_DIR)/setup.tcl
source flow/views/finish.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set model $::env(MODEL)
set out $::env(OUT_DIR)/written

# The top is read with every slice as its own routed netlist and parasitics,
# as flat timing reads it, and not with the slice's Liberty view, which
# leaves out the load of the slice's clock tree on the top's.
if {[info exists ::env(SLICE_NETLIST)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(LEVEL_NETLIST)
  link_design -hier $design

  # supply ports
  # The netlist has no supply ports, and the model takes its pg_pin groups
  # from the design's supply terminals, so they are added as the level's own
  # abstract names them.
  set block [ord::get_db_block]
  set abstract [open $::env(LEVEL_LEF)]
  set pin ""
  foreach line [split [read $abstract] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use]} {
      set net [odb::dbNet_create $block $pin]
      $net setSpecial
      $net setSigType $use
      set term [odb::dbBTerm_create $net $pin]
      $term setIoType INOUT
      $term setSigType $use
      set pin ""
    }
  }
  close $abstract

  source $::env(RC_TCL)
  read_spef $::env(SPEF)
  foreach k {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$k $::env(SLICE_SPEF)
  }
} else {
  read_design
  read_spef $::env(SPEF)
}

# Port budgets count from the tree's mean arrival, found on the extracted
# wires, so the constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_constraints $::env(SDC)

file mkdir $out
write_timing_model -library_name $model -cell_name $design $out/$model.raw.lib
finish_view $out/$model.raw.lib $out/$model.lib \
  "/* $model timing model of mode $mode as written by flow/views/timing.tcl, before flow/views/bound_model.py */\n"

# bound figures of the listed ports
# The constraints bound the reset pins by a maximum delay without clock
# latency, but the written setup check subtracts the capture clock's latency
# and comes out far too small. Their figures against the clock at the port
# are taken here at each data slew and at the extreme clock slews, and
# bound_model.py puts them in place of the written check.
set bounded [expr {[info exists ::env(BOUNDED_PORTS)] ? $::env(BOUNDED_PORTS) : ""}]
set figures [open $out/$model.bounds w]
if {[llength $bounded]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
  }
  foreach name $bounded {
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    set_input_delay 0 -clock [get_property $path startpoint_clock] [get_ports $name]
  }
  set data_slews $::env(BOUND_DATA_SLEWS)
  set clock_slews $::env(BOUND_CLOCK_SLEWS)
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $bounded]
      foreach name $bounded {
        foreach clock [all_clocks] {
          set path [lindex [find_timing_paths -from [get_ports $name] -to $clock -path_delay max] 0]
          if {$path eq ""} {
            continue
          }
          set figure [expr {([$path target_clk_time] - [$path slack]) * 1e12}]
          puts $figures [format "%s %s %s %s %.3f" $name [get_full_name $clock] $clock_slew $data_slew $figure]
        }
      }
    }
  }
}
close $figures

# anchors
# The session's own port figures at two points inside the tables and at the
# ends of the widest slew and load axes of this model, for bound_model.py to
# raise any arc that falls short of them. The ends are needed because a
# table is linear beyond its first and last index, and an arc whose own
# table stops short of the widest one is extrapolated there.
lassign [split [exec python3 flow/views/compare_model.py --design $design --points $out/$model.lib] "\n"] slews loads
set low_slew [lindex $slews 0]
set high_slew [lindex $slews end]
set clock_slews [list $low_slew {*}$::env(ANCHOR_CLOCK_SLEWS) $high_slew]
set data_slews [list $low_slew {*}$::env(ANCHOR_DATA_SLEWS) $high_slew]
set anchor_loads [list [lindex $loads end] {*}$::env(ANCHOR_LOADS) [lindex $loads 0]]
source flow/views/port_figures.tcl
write_port_figures $out/$model.anchors $clock_slews $data_slews $anchor_loads
