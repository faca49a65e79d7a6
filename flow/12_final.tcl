# Fill, the final database, and timing on extracted parasitics

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage_inputs {slow fast}

filler_placement $plan(fill_cells)
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid vias beside macro pins
# A strap that crosses a macro's pin edge sets vias onto the macro's supply
# rails, on the pins' layer, right beside its signal pins and closer to the pin
# wires than the kit's rules allow (M4.S.2), though the router does not see it.
# Those vias are taken out once the wires are laid, since the other straps feed
# the same rails; taken out before placement, they move every later step.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    dict lappend macro_pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr {round(0.1 * $dbu)}]
set dropped 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {[dict exists $macro_pins $bottom] && [overlaps [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          $clearance] [dict get $macro_pins $bottom]]} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "$dropped grid vias left out beside macro pins"

check_placement -verbose
check_supplies 1

# Extraction drops the router's patches, so the database is written before it.
write_stage 12_final
write_verilog -remove_cells [concat [list $plan(tap_cell)] $plan(fill_cells)] [file join $results 12_final.v]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_timing 12_final
