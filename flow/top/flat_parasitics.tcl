read_db $::env(IN_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
write_verilog $::env(NETLIST_OUT)
