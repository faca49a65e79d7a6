# Views of a placed partition for the top: its LEF, and its Liberty at one corner
# Each corner is written in a session of its own, since with several corners
# loaded a view takes the slow clock-to-output into the fast one.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ABSTRACT_CORNER)
read_libraries [list $corner]
read_db $::env(STAGE_INPUT)
setup_wires

# The driving cell of the clock port would count twice at the top.
set ::port_drivers 0
read_constraints $::env(SDC)

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner [file join $results $level.$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $level.lef]
}
