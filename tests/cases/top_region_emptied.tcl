# takes every cell out of the group of the north-east port column, as a scan
# swap that drops group membership would
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set group [[ord::get_db_block] findGroup east_north]
if {$group eq "NULL"} {
  error "no group east_north"
}
foreach inst [$group getInsts] {
  $group removeInst $inst
}
write_def $::env(OUT_DEF)
