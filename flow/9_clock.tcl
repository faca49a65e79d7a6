# Clock tree, then setup and hold repair on the built tree

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs {slow fast}

# Mean clock arrival of a set of clock pins at one corner, early and late averaged
proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Tree
# The tree builder hangs the SRAMs and the clock gates on the register tree
# and balances them with the registers; the partitions at the top count with
# the latency of their own trees from their views.
clock_tree_synthesis -max_skew $plan(clock_max_skew)

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_test_inputs
estimate_parasitics -placement

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macros $pin
    }
  }
}
set macro_names [lmap pin $macros {get_full_name $pin}]
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] ni $macro_names} {
    lappend registers $pin
  }
}
foreach corner {slow fast} {
  lassign [arrival_spread $registers $corner] low high
  set line [format "clock at the %s corner: registers at %.1f to %.1f ps" $corner $low $high]
  if {[llength $macros]} {
    lassign [arrival_spread $macros $corner] macro_low macro_high
    append line [format ", macros and partitions at %.1f to %.1f ps" $macro_low $macro_high]
  }
  puts $line
}

# Repair
repair_design
repair_timing -setup -setup_margin $plan(setup_margin)
repair_hold

# Hold buffers at the SRAM inputs can end up driving the whole address net,
# which slows the same pins' setup paths, so slew and setup are repaired again.
repair_design
repair_timing -setup -setup_margin $plan(setup_margin)

detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies 1
check_constraints
write_stage 9_clock
estimate_parasitics -placement
report_corner_timing 9_clock
