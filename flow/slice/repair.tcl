source $::env(FLOW_DIR)/setup.tcl
read_design

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Slew and load limits are kept with a margin, because the scan enable tree
# built at placement ends a few ps under the limit, and sign-off's own
# extraction read it a few ps over.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup is mended first, at SS, and hold after it, which is worst at FF.
# Shift mode runs this script a second time for hold alone.
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
source $::env(HOLD_REPAIR)

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage $::env(STAGE)
