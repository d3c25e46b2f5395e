source $::env(FLOW_DIR)/setup.tcl
read_design

# one cell's power pin taken off the grid
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 100]
[$inst findITerm VDD] disconnect
check_supply_pins
