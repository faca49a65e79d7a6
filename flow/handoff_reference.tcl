# The register that each clock's port budgets count from in one mode, as the
# committed list names it, checked on the final layout with every corner loaded

source $::env(FLOW_DIR)/common.tcl
source scripts/budget_registers.tcl

read_libraries {slow typical fast}
read_db $::env(STAGE_INPUT)
setup_wires
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC)

# A named register that is missing, or not on its clock, stops the hand-off.
# Where the clock-arrival procs would now pick another, the log says so.
set named [::budget_registers::named $::env(BUDGET_REGISTERS) $::env(LEVEL) $::env(HANDOFF_MODE)]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock [dict keys $named] {
  if {$clock ni $clocks} {
    error "budget registers: $::env(BUDGET_REGISTERS) names $clock, a clock that $::env(LEVEL) does not have in $::env(HANDOFF_MODE)"
  }
}
set lines {}
foreach clock $clocks {
  if {![dict exists $named $clock]} {
    error "budget registers: $::env(BUDGET_REGISTERS) names no register for $::env(LEVEL) $::env(HANDOFF_MODE) $clock"
  }
  set pin [::budget_registers::pin [dict get $named $clock] $clock]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $clock: is its clock propagated?"
  }
  set nearest [get_full_name [lindex $words $at+1]]
  lappend lines "$clock [get_full_name $pin]"
  puts "reference $clock: [get_full_name $pin]"
  if {$nearest ne [get_full_name $pin]} {
    puts "reference $clock: the register nearest the mean arrival is now $nearest"
  }
}
set out [open $::env(HANDOFF_REFERENCES) w]
puts $out [join $lines \n]
close $out
