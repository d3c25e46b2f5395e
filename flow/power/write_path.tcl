set signoff $::env(SIGNOFF)
set sdc $signoff/timing/func/SS/effective.sdc

foreach file [list $signoff/layout/final.odb $signoff/parasitics/SS.spef $sdc] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# Sign-off times the kit's sequential cells from its own copies, in which
# the clock gates' arcs carry no condition. Those copies are taken where the
# run has them.
foreach lib $::env(LIBS) {
  if {[file readable $signoff/liberty$lib]} {
    set lib $signoff/liberty$lib
  }
  read_liberty $lib
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/SS.spef

# the effective constraints are written in ns and fF, where the kit's time
# unit is the ps
set_cmd_units -time ns -capacitance fF -resistance kOhm
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation

proc cells {patterns} {
  set found {}
  foreach pattern $patterns {
    set match [get_cells -quiet $pattern]
    if {[llength $match] == 0} {
      puts "FAIL no cell matches $pattern"
      exit 1
    }
    set found [concat $found $match]
  }
  return $found
}

set data_pins [get_pins -quiet {u_regfile.g_entry*.data*/D}]
set enable_pins [get_pins -quiet {u_regfile.g_entry*.u_gate.u_icg/ENA}]
if {[llength $data_pins] == 0 || [llength $enable_pins] == 0} {
  puts "FAIL no register file D pins ([llength $data_pins]) or entry gate enables ([llength $enable_pins])"
  exit 1
}

set w0_sources [cells {ld_vd_d* ld_we_d* ld_data_d* rst_d*}]
set w1_sources [cells {vd_t* ex_valid_t* shift_t* shift_s3* xbar_t* inj_wb_t* inj_wb_byte_t* rst_d*}]
set w0_address [cells {ld_vd_d* ld_we_d*}]
set w1_address [cells {vd_t* ex_valid_t*}]

proc worst {label from to} {
  set range [expr {[llength $from] ? [list -from $from -to $to] : [list -to $to]}]
  set paths [sta::find_timing_paths -path_delay max {*}$range -group_path_count 1]
  # release 1.0 selects the D input with the W0 hit alone, so the W1 hit
  # may have no path there; the line says so rather than failing
  if {[llength $paths] == 0} {
    puts "PATH $label\tno path\t-\t-"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "PATH %s\t%.4f ns\t%s\t%s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$range -fields {fanout cap slew} -digits 4
  if {$slack < 0} {
    puts [format "FAIL %s: setup slack %.4f ns at SS" $label $slack]
    incr ::negative
  }
}

set negative 0

worst "W0 sources to D" $w0_sources $data_pins
worst "W1 sources to D" $w1_sources $data_pins
worst "W0 address and enable to D" $w0_address $data_pins
worst "W1 address and enable to D" $w1_address $data_pins
worst "all to entry gate enables" {} $enable_pins
worst "W0 address and enable to entry gate enables" $w0_address $enable_pins
worst "W1 address and enable to entry gate enables" $w1_address $enable_pins

if {$negative > 0} {
  exit 1
}
