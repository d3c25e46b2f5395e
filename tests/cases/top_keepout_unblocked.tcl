# takes the routing blockage off M5 and M6 over the keep-out, as a floorplan
# that draws the blockage on fewer layers would
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set side [ord::microns_to_dbu $::env(KEEPOUT)]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M5 M6} &&
      [$box xMax] - [$box xMin] == $side && [$box yMax] - [$box yMin] == $side} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 2} {
  error "$removed keep-out blockages removed on M5 and M6, expected 2"
}
write_def $::env(OUT_DEF)
