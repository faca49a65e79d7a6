# Trial plan: the nets of the change, the nearest free spare of each gate, and the
# nets that the change will route again

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs {slow fast}
source $::env(FLOW_DIR)/trial.tcl
source $::env(TRIAL_CHANGE)

set picks [pick_spares $trial_groups]

# nets whose pins change: every source gains a load, every gate drives a new net,
# every moved pin leaves its net, and every used spare leaves its group's tie
set touched_nets {}
dict for {name net} $sources {
  touched $net
}
foreach move $moves {
  touched [[lindex $move 0] getNet]
}
set new_nets [llength $gates]
set lines {}
foreach gate $gates {
  lassign $gate label kind
  lassign [dict get $picks $label] name point
  set inst [trial_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      touched [$iterm getNet]
    }
  }
  lappend lines [format "  %-7s %-8s %-28s %6s um from (%s, %s)" $label $kind $name \
    [um [distance $point [center $inst]]] [um [lindex $point 0]] [um [lindex $point 1]]]
}

# A used flop joins the chain ahead of the nearest chain flop on its clock tree, so
# the link into that flop, the flop's scan enable net and its output are routed again.
set scan_next ""
if {$scan_gate ne ""} {
  set flop [trial_inst [lindex [dict get $picks $scan_gate] 0]]
  set scan_next [scan_neighbour $flop]
  touched [pin_net $scan_next SI] [pin_net $scan_next SE]
  lappend lines "  $scan_gate joins the chain ahead of [$scan_next getName],\
    [um [distance [center $flop] [center $scan_next]]] um away"
  set scan_next [$scan_next getName]
}

# each revision bit moves its loads from the tie-low's net to a new net of the tie-high
foreach bit $revision_bits {
  set low [trial_inst u_axi_regs.g_revision\[$bit\].u_revision.u_low]
  touched [pin_net $low L]
  incr new_nets
  lappend lines "  revision bit $bit: [llength [inputs_of [pin_net $low L]]] loads from u_low/L to u_high/H"
}

set estimate [expr {[llength $touched_nets] + $new_nets}]
set channel [open $::env(TRIAL_PLAN) w]
puts $channel "# spares of the trial on $level, written by flow/trial_1_plan.tcl"
puts $channel "set picks {}"
dict for {label value} $picks {
  puts $channel "dict set picks $label [lindex $value 0]"
}
puts $channel "set scan_next {$scan_next}"
close $channel

set channel [open [file join $results estimate.txt] w]
puts $channel "trial on $level: [llength $gates] spares, [llength $revision_bits] revision bits"
puts $channel [join $lines \n]
puts $channel "nets rerouted: $estimate ([llength $touched_nets] whose pins change, $new_nets new)"
close $channel

set channel [open [file join $results used_spares.txt] w]
puts $channel "# spares that the trial on $level uses, written by flow/trial_1_plan.tcl"
dict for {label value} $picks {
  puts $channel [lindex $value 0]
}
close $channel
puts "trial plan: [llength $gates] spares, $estimate nets to route again"
