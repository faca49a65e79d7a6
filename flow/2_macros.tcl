# Macros and partitions, then taps

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step {direction up}} {
  set units [expr {$value / $step}]
  set whole [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {$whole * $step}]
}

proc instances_of {test} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[{*}$test $inst]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc is_macro {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match ifu_* [$master getName]]}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# One macro of a bank by its role, found by name
proc bank_macro {macros bank role} {
  foreach inst $macros {
    set name [$inst getName]
    regsub -all {\\} $name {} plain
    if {[regexp "bank\\\[?${bank}\\\]?\[./\]" $plain] && [string match *${role}* $plain]} {
      return $inst
    }
  }
  error "no $role macro of bank $bank"
}

# Facing pairs in one row: each pair turns its pin edges towards a shared channel.
proc place_facing_row {row x y channel} {
  set orientation MY
  foreach inst $row {
    set x [snap $x $::plan(site_width)]
    place_at $inst $x $y $orientation
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $channel}]
      set orientation R0
    } else {
      set orientation MY
    }
  }
}

lassign $floorplan(core) core_x1 core_y1 core_x2 core_y2

switch $level {
  ifu_slice {
    # Bank 0 to the west, bank 1 to the east, the predecode macros facing in the middle
    set macros [instances_of is_macro]
    if {[llength $macros] != 6} {
      error "the slice has [llength $macros] macros, not 6"
    }
    set row {}
    foreach {bank role} {0 way01 0 way23 0 predecode 1 predecode 1 way01 1 way23} {
      lappend row [bank_macro $macros $bank $role]
    }
    set height [microns [[[lindex $row 0] getMaster] getHeight]]
    if {$plan(macro_edge) ne "north"} {
      error "macro row edge $plan(macro_edge) is not supported"
    }
    set y [snap [expr {$core_y2 - $height}] 0.048 down]
    puts "macro row along the north edge, pin channels of [dict get $floorplan(macro_row) pin_channel] um"
    place_facing_row $row $core_x1 $y [dict get $floorplan(macro_row) pin_channel]
  }
  ifu_top {
    puts "partitions"
    foreach slice $floorplan(slices) {
      set name [dict get $slice instance]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ifu_slice"} {
        error "no slice instance $name"
      }
      lassign [dict get $slice origin] x y
      place_at $inst $x $y [dict get $slice orientation]
    }
    set dispatch [instances_of {apply {{inst} {expr {[[$inst getMaster] getName] eq "ifu_dispatch"}}}}]
    if {[llength $dispatch] != 1} {
      error "expected one dispatch partition, found [llength $dispatch]"
    }
    lassign [dict get $floorplan(dispatch) origin] x y
    place_at [lindex $dispatch 0] $x $y [dict get $floorplan(dispatch) orientation]

    # Even-line tags above the odd-line tags, ways 0 and 1 facing ways 2 and 3
    puts "tags"
    set tags [instances_of is_macro]
    if {[llength $tags] != 4} {
      error "the top has [llength $tags] tag macros, not 4"
    }
    lassign [dict get $floorplan(tags) origin] x y
    set channel [dict get $floorplan(tags) pin_channel]
    set height [microns [[[lindex $tags 0] getMaster] getHeight]]
    set upper [expr {$y + [snap [expr {$height + [dict get $floorplan(tags) row_gap]}] 0.048]}]
    foreach {parity row_y} [list even $upper odd $y] {
      set row {}
      foreach ways {01 23} {
        set match [lsearch -all -inline -regexp [lmap t $tags {$t getName}] "${parity}${ways}"]
        if {[llength $match] != 1} {
          error "no single $parity tag macro for ways $ways"
        }
        lappend row [$block findInst [lindex $match 0]]
      }
      place_facing_row $row $x $row_y $channel
    }
  }
}

check_macros

lassign $plan(row_halo) halo_x halo_y
tapcell -distance $plan(tap_distance) -tapcell_master $plan(tap_cell) -endcap_master $plan(tap_cell) \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_stage 2_macros
