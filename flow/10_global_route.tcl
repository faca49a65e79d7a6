# Global route, and repair on the routes' parasitics

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}

set_global_routing_layer_adjustment $plan(signal_layers) $plan(route_adjustment)
global_route -congestion_report_file [file join $reports congestion.rpt]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
repair_hold

# Hold buffers at the SRAM inputs can end up driving the whole address net,
# which slows the same pins' setup paths, so slew and setup are repaired again.
repair_design
repair_timing -setup -setup_margin $plan(setup_margin)

# The repairs move and add cells, so the routes are made again on the legal placement.
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file [file join $reports congestion.rpt]

check_supplies 1
write_guides [file join $results 10_global_route.guide]
write_stage 10_global_route
estimate_parasitics -global_routing
report_corner_timing 10_global_route
