foreach lib $::env(LIBS) {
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
# for the asynchronous resets.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages found]} {
    error "constraints $file: $found"
  }
  if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating]} {
    error "constraints $file: check_setup found unconstrained or unclocked points"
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
