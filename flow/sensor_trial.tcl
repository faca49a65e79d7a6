# Sensor trial: the sensor's nets routed out of the top's keep-out on the chip's side

set start [clock milliseconds]
set times [open $::env(TRIAL_TIMES) w]

read_lef $::env(TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_STANDIN_LEF)
read_def $::env(TRIAL_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# supply pair
# The wider rule applies on the layers that the window's width and height are
# sized for. The via stacks below them keep the least width.
set factor $::env(TRIAL_SUPPLY_FACTOR)
if {$factor > 1} {
  create_ndr -name sensor_supply -width [list M8:M9 *$factor]
  foreach net $::env(TRIAL_SUPPLY_NETS) {
    assign_ndr -ndr sensor_supply -net $net
  }
}

# global route
# With the window closed the nets have no way out, so congestion is allowed
# here and left to the detailed route to report.
set_routing_layers -signal M1-M9
global_route -verbose -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(TRIAL_CONGESTION) -guide_file $::env(TRIAL_GUIDES)
puts $times "global_route_s [expr {([clock milliseconds] - $start) / 1000.0}]"

# detailed route
detailed_route -no_timing -bottom_routing_layer M1 -top_routing_layer M9 \
  -output_drc $::env(TRIAL_DRC) -verbose 1
puts $times "detailed_route_s [expr {([clock milliseconds] - $start) / 1000.0}]"

write_def $::env(TRIAL_ROUTED_DEF)
close $times
