# ECO final: fill in the gaps that the new cells left, the final database, and timing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}
source $::env(FLOW_DIR)/eco.tcl

filler_placement -prefix ECO_FILLER_ $plan(fill_cells)
global_connect
check_placement -verbose
check_supplies 1

write_stage 3_final
write_verilog -remove_cells [concat [list $plan(tap_cell)] $plan(fill_cells)] [file join $results 3_final.v]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing 3_final
report_corner_timing 3_final
