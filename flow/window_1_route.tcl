# Metal-only ECO on the routed top of release 1.1: the sensor's exit window as a routing
# blockage, and a new route of the nets whose wires cross it. No cell is added, removed,
# resized or moved, and the filler cells stay.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}
source $::env(WINDOW_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set window {}
foreach value $window_box {
  lappend window [expr {round($value * $dbu)}]
}
lassign $window wx1 wy1 wx2 wy2

proc inside {x1 y1 x2 y2} {
  return [expr {$x1 < $::wx2 && $::wx1 < $x2 && $y1 < $::wy2 && $::wy1 < $y2}]
}

# Every shape of the block on the clear layers inside the window, by net: signal wires,
# vias whose lower or upper layer is one of them, and the supply nets' special wires
proc metal_inside {} {
  set found {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        $itr begin $wire
        while {[$itr next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          set hit 0
          foreach layer $layers {
            if {$layer in $::window_clear_layers} {
              set hit 1
            }
          }
          if {$hit && [inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            dict lappend found [$net getName] [lindex $layers end]
            break
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set layers {}
          foreach box [$sbox getViaBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $::window_clear_layers && [inside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
            dict lappend found [$net getName] $layer
          }
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      dict lappend found "cell [$inst getName]" cell
    }
  }
  return $found
}

# where every cell stands, to hold the placement
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the nets that cross the window
set crossing [metal_inside]
set supplies {}
dict for {name layers} $crossing {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    lappend supplies $name
  }
}
if {[llength $supplies]} {
  error "window: the supply straps or cells [join $supplies {, }] lie inside the window; a metal-only route cannot move them"
}
set names [lsort [dict keys $crossing]]
puts "window: [llength $names] nets cross the window, the plan's estimate is $window_estimate"
foreach name $names {
  puts "window:   $name on [lsort -unique [dict get $crossing $name]]"
}
if {[llength $names] != $window_estimate} {
  error "window: the query finds [llength $names] nets and the plan's count of the final DEF $window_estimate"
}

# the window as a routing blockage on its layers and the cuts between them
foreach name [concat $window_blocked_layers $window_blocked_cuts] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "window: no layer $name"
  }
  odb::dbObstruction_create $block $layer $wx1 $wy1 $wx2 $wy2
}
puts "window: routing blockage [join $window_box { }] um on [join [concat $window_blocked_layers $window_blocked_cuts] {, }]"

# the new route of those nets
global_route -start_incremental
foreach name $names {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental -congestion_report_file [file join $reports window_congestion.rpt]
set violations [file join $reports window_1_route.drc]
detailed_route -output_drc $violations -droute_end_iter $plan(route_iterations) -verbose 1
if {[file size $violations] > 0} {
  error "window: the route leaves violations, see $violations"
}

# what must not change
set left [metal_inside]
if {[dict size $left]} {
  error "window: the block still has metal inside the window: [dict keys $left]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    error "window: a cell $name was added"
  }
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "window: cell $name was resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  error "window: cells were removed"
}
puts "window: no metal of the block inside the window on [join $window_clear_layers {, }]; [dict size $placed] cells unchanged"
check_placement -verbose
check_supplies 1

write_stage 1_route
write_verilog -remove_cells [concat [list $plan(tap_cell)] $plan(fill_cells)] [file join $results 1_route.v]

# timing through the rerouted nets, and of the whole top
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set file [file join $reports window_nets.timing.rpt]
sta::redirect_file_begin $file
foreach name $names {
  set net [get_nets [string map {[ \\[ ] \\]} $name]]
  foreach corner {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -through $net -path_delay $kind -corner $corner]
      if {[llength $paths]} {
        puts [format "%s %s %s %.1f" $name $corner $kind [get_property [lindex $paths 0] slack]]
      } else {
        puts "$name $corner $kind unconstrained"
      }
    }
  }
}
sta::redirect_file_end
puts [read_text $file]
report_corner_timing 1_route
