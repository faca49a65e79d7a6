# Outline, rows, tracks and the sensor keep-out

source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)
free_test_inputs

initialize_floorplan -site $plan(site) -die_area $floorplan(die) -core_area $floorplan(core)
source $platform/openRoad/make_tracks.tcl

# Sensor keep-out
# The rows under the keep-out and its halo are cut here, so that no rail,
# tap or cell lands there; routing below M4 is obstructed over the keep-out itself.
if {[info exists floorplan(sensor)]} {
  lassign $floorplan(sensor) x1 y1 x2 y2
  set halo $floorplan(sensor_halo)
  set region [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  create_blockage -region $region
  foreach layer $plan(sensor_route_layers) {
    create_obstruction -region $floorplan(sensor) -layer $layer
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $region {expr {round($v * $dbu)}}] cut_x1 cut_y1 cut_x2 cut_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1_row [$box xMax]
    set y0 [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x1 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$x0 + (($cut_x2 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x1_row - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east_sites $site_width
    }
  }
  puts "sensor keep-out: [join $floorplan(sensor)], placement blocked over [join $region]"
}

write_stage 1_floorplan
