foreach lib $::env(LIBS) {
  read_liberty $lib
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
# warning while the constraints are read stops the run.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages found]} {
    error "constraints $file: $found"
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
