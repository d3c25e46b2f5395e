source $::env(FLOW_DIR)/setup.tcl
read_design

# the clock port's net taken onto one AND gate's first input
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set gates [lmap inst [$block getInsts] {
  if {![string match AND2x2_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set inst
}]
if {[llength $gates] == 0} {
  error "no AND2x2 in [$block getName]"
}
set pin [[lindex $gates 0] findITerm A]
$pin disconnect
$pin connect $clock
puts "clock on [[lindex $gates 0] getName]/A"
write_db $::env(OUT_DB)
