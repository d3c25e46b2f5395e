# Repair after the tree loads the fast libraries beside the slow ones, and
# define_scenes then times both modes at both corners in one session, so
# that no repair of one mode undoes another's.
foreach lib [concat $::env(LIBS) [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : ""}]] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

proc read_design {} {
  if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  }
  source $::env(RC_TCL)
}

# Any warning while the constraints are read stops the run, because a pattern
# that matches nothing is only a warning to the timer. An input without a
# delay passes only where an exception times its paths, as set_max_delay does
# for the asynchronous resets. Three notes of the timer are not about the
# constraints, and pass: the fast corner's exclusive-or cells carry a
# non-unate arc that the slow corner's lack, one net drives two pins of the
# slice (ex_valid and rd0_en), which its Liberty view cannot relate, and with
# two corners in a mode a command that names no scene takes the first.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[lsearch -exact $::env(MSG_NOTES) [lindex [regexp -inline {STA-[0-9]+} $line] 0]] >= 0} continue
    if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      error "constraints $file: $line"
    }
  }
  if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating]} {
    error "constraints $file: check_setup found unconstrained or unclocked points"
  }

  # Once clocks are propagated the timer lists the unread inputs (op_bus[63]
  # and reg_wdata[31:10]) as unconstrained endpoints. Those pass, and any
  # other endpoint stops the run.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set listed [utl::teeStringEnd]
  foreach line [split $listed "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    set term [[ord::get_db_block] findBTerm $endpoint]
    if {$term eq "NULL" || [$term getIoType] ne "INPUT" || ([$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 0)} {
      error "constraints $file: unconstrained endpoint $endpoint"
    }
  }
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set listed [utl::teeStringEnd]
  foreach line [split $listed "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> port]} {
      continue
    }
    set path [lindex [find_timing_paths -from [get_ports $port] -sort_by_slack] 0]
    if {$path eq "" || abs([get_property $path required]) > 1e9} {
      error "constraints $file: input $port has no delay and no exception that times it"
    }
    puts "input $port: no delay, timed by an exception"
  }
}

proc define_scenes {} {
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIBS)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIBS)
  }
}

proc read_scenes {} {
  set_mode func
  read_constraints $::env(SDC)
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
}

# Repair holds the inputs that the port budgets time against an edge
# INPUT_HOLD_MARGIN earlier than the constraints give, a margin of their own
# for each stage (flow/top.mk).
proc read_repair_scenes {} {
  read_scenes
  set margin [expr {-1.0 * $::env(INPUT_HOLD_MARGIN)}]
  # chain 17 starts on clk_reg flops and keeps the input delay of its clock
  set core_scan_inputs [lsearch -all -inline -exact -not [get_ports scan_in*] [get_ports {scan_in[17]}]]
  set_mode func
  set_input_delay {*}[at_mean_arrival clk] -min $margin [concat [get_ports {op_bus* ld_*}] $core_scan_inputs]
  set_mode shift
  set_input_delay {*}[at_mean_arrival clk] -min $margin [concat [get_ports {rst_n op_bus* ld_* scan_en}] $core_scan_inputs]
}

proc save_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
  write_def $::env(OUT_DIR)/$name.def
}

proc slice_box {k} {
  set inst [[ord::get_db_block] findInst u_slice_$k]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vrf_slice"} {
    error "u_slice_$k is not an instance of vrf_slice"
  }
  return [$inst getBBox]
}

proc keepout_box {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      return [$obstruction getBBox]
    }
  }
  error "no keep-out on M7"
}

proc overlaps {box other} {
  expr {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
        && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]}
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

proc microns {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# clock pins of the top's own edge-triggered registers of a clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "vrf_slice"} continue
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay of the slice from its Liberty view, midway between the
# early and late clock tree paths, at the given clock slew.
proc slice_insertion {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set result {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib has no $type"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $value
  }
  mean $result
}
