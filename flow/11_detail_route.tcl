# Detailed route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}

# The sensor's exit window at the top: a routing blockage at the place that the window
# plan picked on the globally routed top, and the global route made again around it.
if {[info exists ::env(WINDOW_TCL)] && $::env(WINDOW_TCL) ne ""} {
  source $::env(WINDOW_TCL)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $window_box {expr {round($value * $dbu)}}] wx1 wy1 wx2 wy2
  foreach name [concat $window_blocked_layers $window_blocked_cuts] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "window: no layer $name"
    }
    odb::dbObstruction_create $block $layer $wx1 $wy1 $wx2 $wy2
  }
  puts "window: routing blockage [join $window_box { }] um on [join [concat $window_blocked_layers $window_blocked_cuts] {, }]"
  set_global_routing_layer_adjustment $plan(signal_layers) $plan(route_adjustment)
  global_route -congestion_report_file [file join $reports congestion_window.rpt]
}

set violations [file join $reports 11_detail_route.drc]
detailed_route -output_drc $violations -droute_end_iter $plan(route_iterations) -verbose 1

# Repair on extracted wires and the last markers, by the router's own step
set rules $platform/rcx_patterns.rules
source $::env(ROUTED_REPAIR)
puts "route: $route_markers violations left"

write_stage 11_detail_route
extract_parasitics -for_timing -ext_model_file $rules
report_corner_timing 11_detail_route
