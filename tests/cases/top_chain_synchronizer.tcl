# makes the first stage of the request synchronizer a scan flop and splices
# it in at the end of chain 16
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match *u_req_sync.stage1* [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no request synchronizer flop"
}

set name [$flop getName]
set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] ${name}_scan]
foreach pin {D CLK QN} {
  [$scan findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
[$scan findITerm SE] connect [$block findNet scan_en]
$scan setLocation {*}[$flop getLocation]
$scan setPlacementStatus PLACED
odb::dbInst_destroy $flop
$scan rename $name

set port_net [[$block findBTerm "scan_out\[16\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
  }
}
[$scan findITerm SI] connect [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect [[$scan findITerm QN] getNet]
write_def $::env(OUT_DEF)
