# The register nearest the mean clock arrival at every corner, for each clock of
# one mode, on the final layout and its hand-off parasitics with every corner loaded

source $::env(FLOW_DIR)/common.tcl

read_libraries {slow typical fast}
read_db $::env(STAGE_INPUT)
setup_wires
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC)

set out [open $::env(BUDGET_PICK) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $name: is its clock propagated?"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $out "$name $pin"
  puts "picked $name: $pin"
}
close $out
