source $::env(FLOW_DIR)/setup.tcl
read_design

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
define_scenes
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# The port delays count from the register nearest the mean clock arrival,
# which is found once the wires are priced, as sign-off reads its SDC after
# extraction. Read before them, it can lie 20 ps off the mean.
read_repair_scenes

# Setup binds at SS in func and hold at FF in both modes.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(HOLD_REPAIR)

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_2_repair
