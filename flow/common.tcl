# Setup shared by the layout stages

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
source $::env(FLOORPLAN_TCL)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Libraries; placement times the slow corner only
proc read_libraries {{corners {slow}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat [env_list LIBS_$upper] [env_list BLOCK_LIBS_$upper]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Boxes, as lists of x1 y1 x2 y2 in database units.
proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

proc grown {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

proc read_physical {} {
  foreach lef [concat [env_list LEFS] [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

# Wire estimates, layers and constraints after a database is read
proc read_stage_inputs {{corners {slow}}} {
  read_libraries $corners
  read_db $::env(STAGE_INPUT)
  read_constraints $::env(SDC)
  free_test_inputs
  setup_wires
}

# The scan enable and test mode are left free in the layout stages, so that
# repair builds a tree for the enable and the shift paths are timed too. The
# committed modes hold them by case analysis.
proc free_test_inputs {} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }
}

proc setup_wires {} {
  source $::platform/setRC.tcl
  set_dont_use $::plan(dont_use)
  set_routing_layers -signal $::plan(signal_layers) -clock $::plan(clock_layers)
  # Clock wires run on the upper clock layers, not at the platform's mean.
  set_wire_rc -clock -layer $::plan(clock_wire_layer)
}

# A name in the constraints that matches nothing stops the stage.
proc read_constraints {sdc} {
  set log [file join $::reports sdc_read.log]
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set text [read_text $log]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $text]
  if {[llength $misses]} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc write_stage {name} {
  write_db [file join $::results $name.odb]
  write_def [file join $::results $name.def]
  write_verilog -remove_cells [list $::plan(tap_cell)] [file join $::results $name.v]
}

# Supplies, macros and constraints that the later stages rely on
proc check_supplies {{legal 0}} {
  set block [ord::get_db_block]
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 9]"
  }
  # Cells sit on the rails only once they are legalized.
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$die xMin] || $lly < [$die yMin] || $urx > [$die xMax] || $ury > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {$llx % $grid || $lly % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  puts "macros: [llength $boxes] placed, inside the die, on grid, without overlap"
}

proc check_constraints {} {
  set log [file join $::reports check_setup.log]
  sta::redirect_file_begin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  sta::redirect_file_end
  set text [string trim [read_text $log]]
  if {$text ne ""} {
    puts $text
    error "constraints leave endpoints or clocks open (see $log)"
  }
  puts "constraints: every endpoint is timed"
}

proc report_stage_timing {name} {
  set file [file join $::reports $name.timing.rpt]
  sta::redirect_file_begin $file
  puts "stage $name, corner slow, ideal clocks"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "timing %s: worst slack %.1f ps, total negative slack %.1f ps" $name $worst $total]
}

# Hold repair with the cells that the level's plan allows for it
proc repair_hold {} {
  if {[llength $::plan(hold_dont_use)]} {
    set_dont_use $::plan(hold_dont_use)
  }
  repair_timing -hold -hold_margin $::plan(hold_margin)
  if {[llength $::plan(hold_dont_use)]} {
    unset_dont_use $::plan(hold_dont_use)
    set_dont_use $::plan(dont_use)
  }
}

# Setup at the slow corner, hold at both, once the tree is built
proc report_corner_timing {name} {
  set file [file join $::reports $name.timing.rpt]
  sta::redirect_file_begin $file
  puts "stage $name, propagated clocks"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1
  sta::redirect_file_end
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set worst [expr {[sta::worst_slack_scene $slow max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
  set hold_slow [expr {[sta::worst_slack_scene $slow min] * 1e12}]
  set hold_fast [expr {[sta::worst_slack_scene $fast min] * 1e12}]
  puts [format "timing %s: worst slack %.1f ps, total negative slack %.1f ps" $name $worst $total]
  puts [format "hold %s: worst slack %.1f ps at the slow corner, %.1f ps at the fast corner" \
    $name $hold_slow $hold_fast]
}
