# ECO repair: hold delay cells at the ECO's own endpoints, and the routes of the nets they cut

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}
source $::env(FLOW_DIR)/eco.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Only the endpoints that the ECO changed are repaired, so no released path moves. A setup
# miss there is not repaired but stops the stage, since it needs a new plan.
set margin $plan(routed_hold_margin)
set delay_cell HB1xp67_ASAP7_75t_L
set endpoints [eco_endpoints]
if {[eco_worst $endpoints max slow] < 0} {
  report_eco_timing 2_repair_setup
  error "eco: setup misses at the ECO's endpoints"
}

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
set added 0
foreach pin $endpoints {
  for {set round 0} {$round < 4} {incr round} {
    set slack 1e9
    foreach corner {slow fast} {
      set path [find_timing_paths -to $pin -path_delay min -corner $corner]
      if {[llength $path]} {
        set slack [expr {min($slack, [get_property [lindex $path 0] slack])}]
      }
    }
    if {$slack >= $margin} {
      break
    }
    set name [get_full_name $pin]
    set buffer_name eco_hold_[incr added]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    puts [format "eco: %s ahead of %s, hold slack was %.1f ps" $buffer_name $name $slack]
  }
}

if {$added} {
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      lassign [dict get $released $name] location status
      if {[$inst getLocation] ne $location} {
        error "eco: cell $name moved"
      }
      $inst setPlacementStatus $status
    }
  }
  global_connect
}
# the nets on both sides of each delay cell
for {set index 1} {$index <= $added} {incr index} {
  foreach iterm [[eco_inst eco_hold_$index] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "eco: $added hold delay cells"
if {$added} {
  detailed_route -output_drc [file join $reports eco_2_repair.drc] -droute_end_iter $plan(route_iterations) -verbose 1
}
check_placement -verbose

write_stage 2_repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing 2_repair
