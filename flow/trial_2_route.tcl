# Trial change on the routed level: the planned spares taken off their ties and
# connected, the revision bits moved to their other tie, and the changed nets routed
# again. No cell is added, removed, moved or resized.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}
source $::env(FLOW_DIR)/trial.tcl
source $::env(TRIAL_CHANGE)
source $::env(TRIAL_PLAN)

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set touched_nets {}

# Spares, their ties and the revision ties are dont_touch, which the edits must lift.
proc release {object} {
  $object setDoNotTouch 0
}

# revision bits
# Synthesis keeps the open tie's net without loads, so the loads move onto it.
foreach bit $revision_bits {
  set high [trial_inst u_axi_regs.g_revision\[$bit\].u_revision.u_high]
  set low [trial_inst u_axi_regs.g_revision\[$bit\].u_revision.u_low]
  set old [pin_net $low L]
  set new [[pin $high H] getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block [string map {.low .high} [$old getName]]]
    [pin $high H] connect $new
  }
  if {[llength [inputs_of $new]]} {
    error "trial: revision bit $bit drives loads from both ties"
  }
  set loads [inputs_of $old]
  foreach object [list $old $new] {
    release $object
  }
  foreach load $loads {
    $load disconnect
    $load connect $new
  }
  foreach object [list $old $new] {
    $object setDoNotTouch 1
  }
  touched $old $new
  puts "trial: revision bit $bit, [llength $loads] loads moved from [$low getName]/L to [$high getName]/H ([$new getName])"
}

# gates: each spare's output on a new net, then its inputs off the tie
set nets {}
foreach gate $gates {
  lassign $gate label kind
  set inst [trial_inst [dict get $picks $label]]
  release $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block trial_$label]
      $iterm connect $net
      dict set nets $label $net
      touched $net
    }
  }
}
set ties {}
foreach gate $gates {
  lassign $gate label kind pins
  set inst [trial_inst [dict get $picks $label]]
  foreach {name source} $pins {
    set iterm [pin $inst $name]
    set tie [$iterm getNet]
    if {$tie ni $ties} {
      lappend ties $tie
      release $tie
    }
    $iterm disconnect
    if {[dict exists $sources $source]} {
      $iterm connect [dict get $sources $source]
    } else {
      $iterm connect [dict get $nets $source]
    }
    touched $tie [$iterm getNet]
  }
  puts [format "trial: %-7s %s %s" $label [dict get $picks $label] [join [lmap {name source} $pins {
    set net [[pin $inst $name] getNet]; format %s=%s $name [$net getName]}]]]
}
foreach move $moves {
  lassign $move iterm label
  touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $label]
  puts "trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [[dict get $nets $label] getName]"
}

# the used flop into the chain, ahead of the flop that the plan named
if {$scan_gate ne ""} {
  set flop [trial_inst [dict get $picks $scan_gate]]
  set next [trial_inst $scan_next]
  set link [pin_net $next SI]
  foreach name {SI SE} {
    set tie [[pin $flop $name] getNet]
    if {$tie ni $ties} {
      lappend ties $tie
      release $tie
    }
    [pin $flop $name] disconnect
  }
  [pin $flop SI] connect $link
  [pin $flop SE] connect [pin_net $next SE]
  [pin $next SI] disconnect
  [pin $next SI] connect [dict get $nets $scan_gate]
  touched $link [pin_net $next SE] [dict get $nets $scan_gate]
  puts "trial: [$flop getName] joins the chain ahead of [$next getName]"
}
foreach tie $ties {
  $tie setDoNotTouch 1
}

# every cell as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "trial: $name is new"
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "trial: $name changed its master, place or orientation"
  }
  dict unset cells $name
}
if {[dict size $cells]} {
  error "trial: [dict size $cells] cells are gone, first [lindex [dict keys $cells] 0]"
}
puts "trial: no cell added, removed, moved or resized"

# routes of the changed nets
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "trial: [llength $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file [file join $reports trial_congestion.rpt]
detailed_route -output_drc [file join $reports 2_route.drc] -droute_end_iter $plan(route_iterations) -verbose 1
check_placement -verbose

write_stage 2_route
set channel [open [file join $results used_spares.txt] w]
puts $channel "# spares that the trial on $level uses, written by flow/trial_2_route.tcl"
foreach label [dict keys $picks] {
  puts $channel [dict get $picks $label]
}
close $channel

# timing at the changed pins and of the whole level
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set endpoints {}
foreach gate $gates {
  set inst [trial_inst [dict get $picks [lindex $gate 0]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach endpoint [get_fanout -from [sta_pin $iterm] -endpoints_only] {
        if {$endpoint ni $endpoints} {
          lappend endpoints $endpoint
        }
      }
    }
  }
}
puts "trial: [llength $endpoints] timing endpoints behind the spares, [join [lmap pin $endpoints {get_full_name $pin}] {, }]"
foreach corner {slow fast} {
  foreach kind {max min} {
    set worst 1e9
    foreach endpoint $endpoints {
      set path [find_timing_paths -to $endpoint -path_delay $kind -corner $corner]
      if {[llength $path]} {
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
    puts [format "trial timing %s %s: %.1f ps at the trial's endpoints" $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
  }
}
sta::redirect_file_begin [file join $reports 2_route.endpoints.rpt]
foreach corner {slow fast} {
  report_checks -to $endpoints -path_delay max -corner $corner -format full_clock_expanded -digits 1
  report_checks -to $endpoints -path_delay min -corner $corner -format full_clock_expanded -digits 1
}
report_clock_skew -digits 1
sta::redirect_file_end
report_corner_timing 2_route
