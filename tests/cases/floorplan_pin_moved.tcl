# moves the clock pin of a placed slice from the spine edge to the outer edge
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
write_def $::env(OUT_DEF)
