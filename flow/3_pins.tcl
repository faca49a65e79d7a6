# Pins by interface, each group on its own edge and span

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]

# A port spec is a glob, or a bus with a bit range such as col_op[0:219].
proc expand_ports {spec} {
  if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $spec -> bus first last]} {
    set names {}
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return [lmap name $names {expr {$name in $::ports ? $name : [error "no port $name"]}}]
  }
  set names [lsearch -all -inline -glob $::ports [string map {\[ \\\[ \] \\\]} $spec]]
  if {![llength $names]} {
    error "no port matches $spec"
  }
  return $names
}

set assigned {}
set hor {}
set ver {}
foreach group $floorplan(pins) {
  set names {}
  foreach spec [dict get $group ports] {
    foreach name [expand_ports $spec] {
      if {![dict exists $assigned $name]} {
        dict set assigned $name 1
        lappend names $name
      }
    }
  }
  set edge [dict get $group edge]
  lassign [dict get $group span] from to
  foreach layer [dict get $group layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      lappend hor $layer
    } else {
      lappend ver $layer
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts "[llength $names] pins on the $edge edge from $from to $to um"
}
set unplaced [lmap name $ports {expr {[dict exists $assigned $name] ? [continue] : $name}}]
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

# Vertical pins are not used on the slice, whose pins are all on one side edge.
if {![llength $ver]} {
  set ver [lindex [split $plan(signal_layers) -] 1]
}
place_pins -hor_layers [lsort -unique $hor] -ver_layers [lsort -unique $ver] \
  -min_distance $plan(pin_spacing_tracks) -min_distance_in_tracks

write_stage 3_pins
