source $::env(FLOW_DIR)/setup.tcl
read_design

# one cell lifted by half a row, so that its supply pins touch no rail
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 100]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
check_power_grid -net VDD
