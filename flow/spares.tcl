# Spare cells and the revision tie pairs, placed and fixed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Rows and what already stands on them
# Macros, partitions, fixed cells (taps) and hard placement blockages take
# their sites for good. Fences are added per area, since a fence's own spares
# go inside it and every other spare stays out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sites in use, by row index, as sorted x intervals
proc block_sites {used boxes} {
  set index 0
  foreach row $::rows {
    lassign $row rx1 ry1 rx2 ry2
    set spans [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 < $ry2 && $ry1 < $y2 && $x1 < $rx2 && $rx1 < $x2} {
        lappend spans [list $x1 $x2]
      }
    }
    dict set used $index [lsort -integer -index 0 $spans]
    incr index
  }
  return $used
}

# The free site nearest a point for a cell of the given width, inside a box,
# as row index, x and cost, or an empty list
proc nearest_site {used width tx ty box} {
  lassign $box bx1 by1 bx2 by2
  set best {}
  set index -1
  foreach row $::rows {
    incr index
    lassign $row rx1 ry1 rx2 ry2 step
    if {$ry1 < $by1 || $ry2 > $by2} {
      continue
    }
    set dy [expr {abs(($ry1 + $ry2) / 2 - $ty)}]
    if {[llength $best] && $dy >= [lindex $best 2]} {
      continue
    }
    set low [expr {max($rx1, $bx1)}]
    set high [expr {min($rx2, $bx2)}]
    set free {}
    set start $low
    foreach span [dict get $used $index] {
      lassign $span x1 x2
      if {$x1 > $start} {
        lappend free [list $start [expr {min($x1, $high)}]]
      }
      set start [expr {max($start, $x2)}]
    }
    lappend free [list $start $high]
    foreach gap $free {
      lassign $gap a b
      # on the row's site grid
      set a [expr {$rx1 + (($a - $rx1 + $step - 1) / $step) * $step}]
      if {$b - $a < $width} {
        continue
      }
      set x [expr {min(max($tx - $width / 2, $a), $b - $width)}]
      set x [expr {$rx1 + (($x - $rx1) / $step) * $step}]
      if {$x < $a} {
        set x [expr {$x + $step}]
      }
      if {$x + $width > $b} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {![llength $best] || $cost < [lindex $best 2]} {
        set best [list $index $x $cost]
      }
    }
  }
  return $best
}

set standing [block_sites {} $taken]

proc occupy {used index x width} {
  set spans [dict get $used $index]
  lappend spans [list $x [expr {$x + $width}]]
  dict set used $index [lsort -integer -index 0 $spans]
  return $used
}

# Places an instance at the nearest free site and fixes it there.
proc settle {inst tx ty box} {
  set width [[$inst getMaster] getWidth]
  set site [nearest_site $::used $width $tx $ty $box]
  if {![llength $site]} {
    error "spares: no free site for [$inst getName] in [join $box]"
  }
  lassign $site index x
  set row [lindex $::rows $index]
  $inst setOrient [lindex $row 5]
  $inst setLocation $x [lindex $row 1]
  $inst setPlacementStatus FIRM
  set ::used [occupy $::used $index $x $width]
  set ::standing [occupy $::standing $index $x $width]
}

proc record {inst group kind} {
  lassign [$inst getLocation] x y
  lappend ::record [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $group $kind \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]]
}

# Clocks of the spare flops
# Registers are counted by clock before any spare exists. A fence's flops take
# turns on the clocks of its own registers, most registers first, and every
# other flop takes the clock with the most registers in the level.
proc clock_net {clock} {
  set source [lindex [get_property $clock sources] 0]
  if {[get_property $source is_port]} {
    set net [[$::block findBTerm [get_full_name $source]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $source] getNet]
  }
  if {$net eq "NULL"} {
    error "spares: the source of clock [get_name $clock] drives no net"
  }
  return $net
}

set clock_registers {}
foreach clock [all_clocks] {
  set names {}
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    lappend names [get_full_name $cell]
  }
  dict set clock_registers [get_name $clock] $names
}
proc area_clocks {fence} {
  set counts {}
  dict for {clock names} $::clock_registers {
    set count 0
    foreach name $names {
      set inst [$::block findInst $name]
      if {$fence eq "" || ($inst ne "NULL" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $fence)} {
        incr count
      }
    }
    if {$count} {
      lappend counts [list $clock $count]
    }
  }
  set counts [lsort -integer -decreasing -index 1 $counts]
  if {$fence eq ""} {
    set counts [lrange $counts 0 0]
  }
  return [lmap item $counts {lindex $item 0}]
}

# Groups for a kind's cells: greedy picks, then swaps while the largest
# distance from the area to the nearest pick falls. The area is sampled at the
# corners and middles of its tiles, and a group stands where its tie cell does.
# Picks and swaps within 5 um of the best go to the least loaded group, so
# that no tie ends up with most of an area's inputs.
set spread_slack [um 5.0]
proc farthest {groups picks} {
  set worst 0
  foreach point $::samples {
    lassign $point x y
    set near Inf
    foreach pick $picks {
      lassign [dict get $groups $pick] tile px py
      set near [expr {min($near, abs($x - $px) + abs($y - $py))}]
    }
    set worst [expr {max($worst, $near)}]
  }
  return $worst
}

proc spread {groups count load} {
  set picks {}
  for {set n 0} {$n < $count} {incr n} {
    set best {}
    dict for {group values} $groups {
      if {$group in $picks} {
        continue
      }
      set score [list [farthest $groups [concat $picks $group]] [dict get $load $group]]
      if {![llength $best] || [lindex $score 0] < [lindex $best 1 0] - $::spread_slack ||
          ([lindex $score 0] <= [lindex $best 1 0] + $::spread_slack && [lindex $score 1] < [lindex $best 1 1])} {
        set best [list $group $score]
      }
    }
    lappend picks [lindex $best 0]
  }
  set better 1
  while {$better} {
    set better 0
    set now [farthest $groups $picks]
    for {set index 0} {$index < [llength $picks]} {incr index} {
      foreach group [dict keys $groups] {
        if {$group in $picks} {
          continue
        }
        set trial [lreplace $picks $index $index $group]
        if {[farthest $groups $trial] < $now} {
          set picks $trial
          set now [farthest $groups $picks]
          set better 1
        }
      }
    }
  }
  set limit [expr {[farthest $groups $picks] + $::spread_slack}]
  set better 1
  while {$better} {
    set better 0
    for {set index 0} {$index < [llength $picks]} {incr index} {
      foreach group [dict keys $groups] {
        if {$group in $picks || [dict get $load $group] >= [dict get $load [lindex $picks $index]]} {
          continue
        }
        set trial [lreplace $picks $index $index $group]
        if {[farthest $groups $trial] <= $limit} {
          set picks $trial
          set better 1
        }
      }
    }
  }
  return $picks
}

# Groups
set tie_master [master_of $plan(spare_tie)]
set record {}
set total 0
foreach area $plan(spares) {
  set name [dict get $area area]
  set fence ""
  if {[dict exists $fences $name]} {
    set fence $name
    set box [dict get $fences $name]
    set others [dict values [dict remove $fences $name]]
  } elseif {[info exists floorplan(bands)] && [dict exists $floorplan(bands) $name]} {
    set box [lmap v [dict get $floorplan(bands) $name] {um $v}]
    set others [dict values $fences]
  } elseif {$name eq "core"} {
    set core [$block getCoreArea]
    set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set others [dict values $fences]
    if {[dict exists $area exclude]} {
      foreach band [dict get $area exclude] {
        lappend others [lmap v [dict get $floorplan(bands) $band] {um $v}]
      }
    }
  } else {
    error "spares: no core, band or fence named $name"
  }
  set used [block_sites $standing $others]

  # one group a tile, at the free site nearest the tile's middle
  lassign $box x1 y1 x2 y2
  lassign [dict get $area grid] columns tiers
  set tiles {}
  set samples {}
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile [list [expr {$x1 + ($x2 - $x1) * $column / $columns}] [expr {$y1 + ($y2 - $y1) * $tier / $tiers}] \
        [expr {$x1 + ($x2 - $x1) * ($column + 1) / $columns}] [expr {$y1 + ($y2 - $y1) * ($tier + 1) / $tiers}]]
      lassign $tile tx1 ty1 tx2 ty2
      set tx [expr {($tx1 + $tx2) / 2}]
      set ty [expr {($ty1 + $ty2) / 2}]
      lappend samples [list $tx1 $ty1] [list $tx2 $ty1] [list $tx1 $ty2] [list $tx2 $ty2] [list $tx $ty]
      if {[llength [nearest_site $used [$tie_master getWidth] $tx $ty $tile]]} {
        lappend tiles [list ${name}_${column}_$tier $tile $tx $ty]
      }
    }
  }
  if {![llength $tiles]} {
    error "spares: no tile of $name has a free site"
  }

  set groups {}
  foreach tile $tiles {
    lassign $tile group tile tx ty
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_low]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    settle $tie $tx $ty $tile
    record $tie $group tie
    lassign [$tie getLocation] tx ty
    dict set groups $group [list $tile $tx $ty $low]
  }

  # kinds dealt over the groups
  set clocks [lmap clock [area_clocks $fence] {clock_net [get_clocks $clock]}]
  set load [dict map {group values} $groups {list 0}]
  set numbers {}
  set flops 0
  set cells 0
  dict for {kind count} [dict get $area pool] {
    set master [master_of $kind$plan(spare_suffix)]
    set chosen {}
    for {set round 0} {$round < $count / [dict size $groups]} {incr round} {
      lappend chosen {*}[dict keys $groups]
    }
    set chosen [concat $chosen [spread $groups [expr {$count % [dict size $groups]}] $load]]
    foreach group $chosen {
      dict incr load $group
      lassign [dict get $groups $group] tile tx ty low
      dict incr numbers $group,$kind
      set number [expr {[dict get $numbers $group,$kind] - 1}]
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [lindex $clocks [expr {$flops % [llength $clocks]}]]
          incr flops
        } else {
          $iterm connect $low
        }
      }
      settle $inst $tx $ty $tile
      # A dont_touch flop stops the tree builder, which must connect its clock.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$fence ne ""} {
        [$block findGroup $fence] addInst $inst
      }
      record $inst $group $kind
      incr cells
    }
  }
  # Nets take dont_touch only once every pin is on them.
  dict for {group values} $groups {
    set tie [$block findInst spare_${group}_tie_low]
    $tie setDoNotTouch 1
    [lindex $values 3] setDoNotTouch 1
    if {$fence ne ""} {
      [$block findGroup $fence] addInst $tie
    }
  }
  set total [expr {$total + $cells}]
  puts [format "spares %s: %d cells in %d groups, %d flops on %s" $name $cells [dict size $groups] $flops \
    [join [lmap net $clocks {$net getName}] {, }]]
}

# Revision tie pairs
# Each revision bit of the ID register is a tie-high beside a tie-low, one
# driving the bit and the other open, so that the bit can be changed by metal
# and vias alone. Each pair abuts inside the AXI block's fence.
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_axi_regs.* $name] && [string match *u_revision* $name] && [regexp {^TIE(HI|LO)} $master]} {
    dict lappend pairs [join [lrange [split $name .] 0 end-1] .] $inst
  }
}
puts "revision ties: [dict size $pairs] pairs found"
if {[dict size $pairs]} {
  set fence ""
  foreach region $plan(regions) {
    if {"u_axi_regs" in [dict get $region units]} {
      set fence [dict get $region name]
    }
  }
  set box [dict get $fences $fence]
  set used [block_sites $standing [dict values [dict remove $fences $fence]]]
  dict for {parent cells} $pairs {
    set kinds [lsort [lmap inst $cells {string range [[$inst getMaster] getName] 0 4}]]
    if {$kinds ne {TIEHI TIELO}} {
      error "revision ties: $parent holds [llength $cells] tie cells ([join $kinds {, }]), not one high and one low"
    }
    # the pair goes where its driven bit is read, kept inside the fence
    set xs {}
    set ys {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
              lassign [[$load getInst] getLocation] x y
              lappend xs $x
              lappend ys $y
            }
          }
        }
      }
    }
    lassign $box x1 y1 x2 y2
    set tx [expr {($x1 + $x2) / 2}]
    set ty [expr {($y1 + $y2) / 2}]
    if {[llength $xs]} {
      set tx [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $x1), $x2)}]
      set ty [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $y1), $y2)}]
    }
    set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
    set site [nearest_site $used $width $tx $ty $box]
    if {![llength $site]} {
      error "revision ties: no free sites for $parent in the $fence fence"
    }
    lassign $site index x
    set row [lindex $rows $index]
    set used [occupy $used $index $x $width]
    foreach inst [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $cells] {
      $inst setOrient [lindex $row 5]
      $inst setLocation $x [lindex $row 1]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      if {[$inst getGroup] eq "NULL"} {
        [$block findGroup $fence] addInst $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      record $inst revision [string range [[$inst getMaster] getName] 0 4]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
}

global_connect
set channel [open [file join $results spares.tsv] w]
puts $channel "# spare cells and revision ties of $level, written by the layout's global placement stage"
puts $channel "name\tmaster\tgroup\tkind\tx\ty\torientation"
puts $channel [join $record \n]
close $channel
puts "spares: $total cells, [llength $record] records in [file join $results spares.tsv]"
