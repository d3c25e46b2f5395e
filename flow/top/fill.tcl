source $::env(FLOW_DIR)/setup.tcl
read_design

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

save_stage 5_3_fill
write_verilog $::env(OUT_DIR)/5_3_fill.v
