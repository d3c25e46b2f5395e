source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set spine_low [microns [[slice_box 0] yMax]]
set north_y [microns [[slice_box 4] yMin]]
set spine_centre [format %.3f [expr {($spine_low + $north_y) / 2.0}]]

# west and east edges
# Operations, clock and reset enter at the spine, and store valid and retry
# leave there. Load and store bytes sit beside the row of slices that owns
# them, so their lanes turn straight into the outer strips.
place_pin -pin_name clk -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 $spine_centre] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {rst_n op_bus* ld_valid}] -region left:$spine_low-$north_y
set_io_pin_constraint -pin_names [get_ports [bits ld_data 0 127]] -region left:0-$spine_low
set_io_pin_constraint -pin_names [get_ports [bits ld_data 128 255]] -region left:$north_y-$die_height
set_io_pin_constraint -pin_names [get_ports {st_valid retry_*}] -region right:$spine_low-$north_y
set_io_pin_constraint -pin_names [get_ports [bits st_data 0 127]] -region right:0-$spine_low
set_io_pin_constraint -pin_names [get_ports [bits st_data 128 255]] -region right:$north_y-$die_height

# south edge
# Each column's four scan chains sit under the channel east of it (the port
# column for the last), so the north slice's chains come down a channel,
# where their buffers can stand.
# The register port sits east of the centre channel, under the west half of
# slice 2, clear of the keep-out column, and the scan controls and the top's
# own chains under the east half of slice 1.
foreach k {0 1 2 3} {
  set channel [expr {([[slice_box $k] xMax] + ($k < 3 ? [[slice_box [expr {$k + 1}]] xMin] : [$die xMax])) / 2}]
  set x [microns $channel]
  set chains {}
  foreach chain [list [expr {2 * $k}] [expr {2 * $k + 1}] [expr {2 * $k + 8}] [expr {2 * $k + 9}]] {
    lappend chains scan_in\[$chain\] scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names [get_ports $chains] -region bottom:[expr {$x - 4.0}]-[expr {$x + 4.0}]
}
set x [microns [[slice_box 2] xMin]]
set_io_pin_constraint -pin_names [get_ports {clk_reg rst_reg_n reg_*}] \
  -region bottom:[expr {$x + 2.0}]-[expr {$x + 26.0}]
set x [microns [[slice_box 1] xMax]]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_mode scan_in[16] scan_in[17] scan_out[16] scan_out[17]}] \
  -region bottom:[expr {$x - 24.0}]-[expr {$x - 8.0}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
