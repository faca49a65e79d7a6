# Timing view of a level at one corner and in one mode
# Each corner has a session of its own, since with several corners loaded a
# view takes the slow clock-to-output into the fast one.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_libraries [list $corner]
read_db $::env(STAGE_INPUT)
setup_wires
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)

# The mode holds these ports by case analysis, which would leave them without
# arcs. The chip times them, so the view is written with them free.
foreach port $::env(HANDOFF_FREE) {
  unset_case_analysis [get_ports $port]
}

report_parasitic_annotation
puts [format "timing %s %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $level $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $name $::env(HANDOFF_LIB)
