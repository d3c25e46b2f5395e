# repair of a routed database on extracted wires, which the router reroutes
# itself; the caller sets extract_args and route_args
extract_parasitics -for_timing {*}$extract_args
read_repair_scenes
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args {-hold_beyond 0 -hold_missed_only} -extract_args $extract_args -route_args $route_args
