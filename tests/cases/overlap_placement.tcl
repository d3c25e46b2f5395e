source $::env(FLOW_DIR)/setup.tcl
read_design

# one flop moved onto its neighbour's site
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set moved [lindex $flops 0]
$moved setLocation {*}[[lindex $flops 1] getLocation]
check_placement -verbose
