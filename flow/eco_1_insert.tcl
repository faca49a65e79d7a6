# ECO on the released routed top: the plan's cells, their places, clocks and scan, and the routes

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}
source $::env(FLOW_DIR)/eco.tcl
set db [ord::get_db]

# where every released cell stands, the fence of each unit, and registers by name
set released {}
set unit_groups {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set released $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getGroup] ne "NULL" && [string first . $name] > 0} {
    dict set unit_groups [lindex [split [plain_name $name] .] 0] [$inst getGroup]
  }
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {}] $inst
  }
}
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

global_route -start_incremental

# nets, removed cells, added cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

foreach name $eco_remove {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

proc add_instance {name master_name unit pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  dict for {pin net} $pins {
    eco_connect $inst $pin $net
  }
  # the unit's fence, that of its released cells
  if {[dict exists $::unit_groups $unit]} {
    [dict get $::unit_groups $unit] addInst $inst
  }
  return $inst
}

foreach cell $eco_cells {
  lassign $cell name master unit pins
  add_instance $name $master $unit $pins
}
foreach flop $eco_flops {
  lassign $flop name master unit pins
  add_instance $name $master $unit $pins
}

foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  eco_connect [eco_inst $inst_name] $pin $net_name
}

# Nets left without a driver or loads by the sweep go.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: [llength $eco_remove] cells removed, [llength $eco_cells] cells and [llength $eco_flops] flops added, \
  [llength $eco_reconnect] inputs reconnected, $dropped empty nets dropped"

# places
# Each new cell starts at the mean of the released cells that share its nets, over a few
# rounds for cells whose neighbours are new too. Nets of many pins (resets, enables) are
# left out, since they say nothing of where a cell belongs.
set added [eco_instances]
set target {}
foreach inst $added {
  set box [[[$inst getGroup] getRegion] getBoundaries]
  set box [lindex $box 0]
  dict set target [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $released [$neighbour getName]]} {
          set where [center $neighbour]
        } elseif {[dict exists $target [$neighbour getName]]} {
          set where [dict get $target [$neighbour getName]]
        } else {
          continue
        }
        lappend xs [lindex $where 0]
        lappend ys [lindex $where 1]
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# Each target is kept inside its fence, and the filler cells around it make room. Every
# released cell is locked, so the legalizer moves the new cells alone, into free sites of
# their fence.
set fences {}
foreach inst $added {
  set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set margin [expr {2 * $row_height}]
  set fence [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] \
    [expr {[$box yMax] - $margin}]]
  lassign [dict get $target [$inst getName]] x y
  lassign $fence x1 y1 x2 y2
  dict set target [$inst getName] [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
  if {$fence ni $fences} {
    lappend fences $fence
  }
}
set fillers {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] eq "CORE_SPACER"} {
    lassign [center $other] ox oy
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2
      if {$ox >= $x1 - $row_height * 8 && $ox <= $x2 + $row_height * 8 && $oy >= $y1 - $row_height * 8 \
          && $oy <= $y2 + $row_height * 8} {
        lappend fillers [list $ox $oy $other]
        break
      }
    }
  }
}
set cleared {}
set reach [expr {round(2.0 * $dbu)}]
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  foreach item $fillers {
    lassign $item ox oy other
    if {abs($ox - $x) <= $reach && abs($oy - $y) <= $row_height && [$other getName] ni $cleared} {
      lappend cleared [$other getName]
    }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
foreach name $cleared {
  odb::dbInst_destroy [eco_inst $name]
}
set cleared [llength $cleared]
puts "eco: $cleared filler cells cleared around the new cells"

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "eco: released cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
set moved 0
foreach inst $added {
  set moved [expr {max($moved, [distance [center $inst] [dict get $target [$inst getName]]])}]
}
puts [format "eco: %d cells placed, at most %.2f um from their targets" [llength $added] [expr {$moved / double($dbu)}]]

# clocks and scan of the new flops
# A new flop takes the nearest leaf buffer of its clock, found from the released registers
# that share its clock, and joins the top's scan chain just ahead of the nearest flop on
# that clock.
foreach flop $eco_flops {
  lassign $flop name master unit pins peers
  set inst [eco_inst $name]
  set here [center $inst]
  set leaves {}
  set chain {}
  foreach peer $peers {
    if {![dict exists $registers $peer]} {
      error "eco: no released register $peer"
    }
    set clock [[[dict get $registers $peer] findITerm CLK] getNet]
    if {$clock ni $leaves} {
      lappend leaves $clock
    }
  }
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance $here [center [$iterm getInst]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $net]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf buffer for $name"
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf

  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK" || [$other findITerm SI] eq "NULL"} {
        continue
      }
      if {[[$other findITerm SI] getNet] eq "NULL"} {
        continue
      }
      set gap [distance $here [center $other]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $other]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop near $name"
  }
  set next [lindex $best 1]
  set scan_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "eco: $name clocked from [$leaf getName], scan ahead of [$next getName]"
}
global_connect

# routes of the changed nets
set nets [eco_nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to route"
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

set violations [file join $reports eco_1_insert.drc]
detailed_route -output_drc $violations -droute_end_iter $plan(route_iterations) -verbose 1
check_placement -verbose
check_supplies 1

write_stage 1_insert
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco_timing 1_insert
