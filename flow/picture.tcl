foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.1 $::env(IMAGE)
