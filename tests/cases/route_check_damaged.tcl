# damages a routed wrapper three ways: the port of clk moved 2 um along its
# edge, off its wire, the wire of rst removed, and an obstruction laid over
# the first wire of ld_data[3]; then reads a rule report with a line in
# another form
source flow/views/route_checks.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * $dbu}]
set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$rect

odb::dbWire_destroy [[$block findNet rst] getWire]

lassign [lindex [wire_shapes [$block findNet {ld_data[3]}]] 0 0] name x1 y1 x2 y2
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2

check_rules $::env(OUT_DIR)/check_drc.damaged.rpt
check_nets [$block findInst u_block]
puts "violations read from route_drc_unparsed.rpt: [read_violations tests/cases/route_drc_unparsed.rpt]"
if {$failures} {
  error "$failures faults"
}
