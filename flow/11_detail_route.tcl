# Detailed route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}

set violations [file join $reports 11_detail_route.drc]
detailed_route -output_drc $violations -droute_end_iter $plan(route_iterations) -verbose 1

# Repair on extracted wires, which routes the changed nets again
set rules $platform/rcx_patterns.rules
if {[llength $plan(hold_dont_use)]} {
  set_dont_use $plan(hold_dont_use)
}
repair_routed_timing -setup_margin $plan(routed_setup_margin) -hold_margin $plan(routed_hold_margin) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter $plan(route_iterations)]

# The timing passes at the end of the route can leave a few markers behind.
set count [finish_route]
puts "route: $count violations left"

write_stage 11_detail_route
extract_parasitics -for_timing -ext_model_file $rules
report_corner_timing 11_detail_route
