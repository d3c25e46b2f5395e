source $::env(FLOW_DIR)/setup.tcl
read_design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Every plain flop becomes the scan flop of the same drive and threshold, with
# its enable on scan_en. Synchronizer flops keep their plain cell, so no chain
# can reach a synchronizer's first stage. SI follows D until the chains are
# stitched, so no pin floats meanwhile.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(.*)$} [[$inst getMaster] getName] -> drive kit]} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set master [$db findMaster SDFHx${drive}_$kit]
  if {$master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set scan [odb::dbInst_create $block $master "${name}_scan"]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [[$inst findITerm D] getNet]

  # A port register keeps the placement region of its column.
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops swapped in: $swapped, synchronizer flops kept: $kept"
if {$swapped == 0} {
  error "no flop was swapped for a scan flop"
}

global_connect
save_stage 2_4_scan
