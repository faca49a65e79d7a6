# Picture of a placed or routed level

foreach lef [concat $::env(LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires would hide the cells and the signal routes.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width $::env(IMAGE_PNG)
