# Picture of a placed level

foreach lef [concat $::env(LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires would hide the cells; the picture shows placement only.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1600 $::env(IMAGE_PNG)
