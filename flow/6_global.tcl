# Global placement, scan stitching by location, timing-driven placement

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units held in the top's bands
# Each unit's registers and clock gates are found by name, and a logic cell joins the
# unit when every register that its outputs reach through logic belongs to the unit.
# A cell that also reaches a port, a partition, a macro or another unit stays free.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}]
}

proc cone_owner {inst} {
  set name [$inst getName]
  if {[dict exists $::owners $name]} {
    return [dict get $::owners $name]
  }
  dict set ::owners $name ""
  set owner none
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set owner ""
      break
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set next [$sink getInst]
      if {[sequential $next]} {
        set unit [lindex [split [$next getName] .] 0]
        set unit [expr {$unit in $::grouped ? $unit : ""}]
      } else {
        set unit [cone_owner $next]
      }
      if {$unit eq "none"} {
        continue
      }
      if {$owner eq "none"} {
        set owner $unit
      } elseif {$owner ne $unit} {
        set owner ""
      }
    }
  }
  dict set ::owners $name $owner
  return $owner
}

if {[info exists plan(regions)]} {
  set ::grouped {}
  foreach region $plan(regions) {
    lappend ::grouped {*}[dict get $region units]
  }
  set ::owners [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[sequential $inst]} {
      if {$unit in $::grouped} {
        dict lappend members $unit $inst
      }
    } elseif {[set unit [cone_owner $inst]] ni {"" none}} {
      dict lappend members $unit $inst
    }
  }

  # A region fills its band's height and runs from one end of the band, as deep as
  # its cells need at the region's fill.
  foreach region $plan(regions) {
    set name [dict get $region name]
    lassign [dict get $floorplan(bands) [dict get $region band]] x1 y1 x2 y2
    set y1 [expr {$y1 + [dict get $region inset]}]
    set y2 [expr {$y2 - [dict get $region inset]}]
    set cells {}
    set area 0.0
    foreach unit [dict get $region units] {
      foreach inst [dict get $members $unit] {
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    set depth [expr {ceil($area / [dict get $region fill] / ($y2 - $y1))}]
    set west [expr {[dict get $region band] eq "west"}]
    if {($west && [dict get $region end] eq "spine") || (!$west && [dict get $region end] eq "edge")} {
      set x1 [expr {$x2 - $depth}]
    } else {
      set x2 [expr {$x1 + $depth}]
    }
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $fence $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts [format "region %s: %d cells of %s, %.1f um2, in (%.2f %.2f) to (%.2f %.2f)" $name \
      [llength $cells] [join [dict get $region units] {, }] $area $x1 $y1 $x2 $y2]
  }
}

# First placement, only to learn where the scan flops sit
global_placement -density $plan(density)

# A net left without loads loses the tie cell or buffers that drive it. The
# tie of a scan output can sit behind buffers, and a net left behind keeps the
# port's name, so that the exported netlist would drive the port twice. Other
# scan outputs on the net count as no load, since their chains follow.
proc remove_unloaded {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Chains
# The flops are split into equal chains across the longer side of the core, and
# each chain runs through bands of about 10 um in alternate directions. The
# scan flops have only QN, so every stage inverts the shifted value.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set core [$block getCoreArea]
set wide [expr {[$core dx] >= [$core dy]}]
set flops [lsort -integer -index [expr {$wide ? 1 : 2}] $flops]
set chains $plan(chains)
set count [llength $flops]
set band [expr {10.0 * $dbu}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set position [expr {$wide ? $x : $y}]
    set offset [expr {$wide ? $y : $x}]
    set lane [expr {int($offset / $band)}]
    set key [expr {$lane % 2 ? -$position : $position}]
    lappend members [list $inst $lane $key]
  }
  set members [lsort -real -index 2 $members]
  set members [lsort -integer -index 1 $members]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no ports for scan chain $chain"
  }
  set previous [$scan_in getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The output port was tied low until now.
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  $scan_out connect $previous
  puts "scan chain $chain: [llength $members] flops from [$scan_in getName] to [$scan_out getName]"
}

# Placement for timing, from the first one
global_connect
global_placement -timing_driven -incremental -density $plan(density)

# Spares stand fixed from here, so that every later stage places around them.
source $::env(FLOW_DIR)/spares.tcl

check_macros
check_supplies
check_constraints
write_stage 6_global
estimate_parasitics -placement
report_stage_timing 6_global
