# Legal placement and the placed timing report

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies 1
check_constraints
write_stage 8_detail
estimate_parasitics -placement
report_stage_timing 8_detail
