# Stages after the tree load the fast corner beside the slow one, so that
# repair sees hold at FF while it mends setup at SS.
if {[info exists ::env(FAST_LIBS)]} {
  define_corners ss ff
  foreach lib $::env(LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE)

proc read_design {} {
  if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  }
  source $::env(RC_TCL)
}

# A pattern that matches nothing is only a warning to the timer, so any
# warning while the constraints are read stops the run. The fast corner's
# exclusive-or cells carry a non-unate arc that the slow corner's lack, and
# the timer's note on it is about the libraries, not the constraints.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[string first $::env(MSG_FAST_ARCS) $line] >= 0} continue
    if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      error "constraints $file: $line"
    }
  }
  if {![check_setup -verbose]} {
    error "constraints $file: check_setup found unconstrained or unclocked points"
  }
}

proc save_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
  write_def $::env(OUT_DIR)/$name.def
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
