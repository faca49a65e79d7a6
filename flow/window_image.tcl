# Picture of the top around the sensor's exit window, with the nets whose route guides
# crossed it before it was blocked highlighted

foreach lef [concat $::env(LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(WINDOW_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 4.0
lassign $window_box x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

set nets [split [string trim [read [open $::env(WINDOW_NETS)]]] \n]
foreach name $nets {
  select -type Net -name $name -highlight 0
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}]
save_image -area $area -width $width $::env(IMAGE_PNG)
exit
