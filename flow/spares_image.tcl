# Picture of a level with its spare cells highlighted: gates and ties, then flops

foreach lef [concat $::env(LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

select -type Inst -name spare_* -highlight 0
select -type Inst -name spare_*_SDFH* -highlight 1
select -type Inst -name u_axi_regs*u_revision* -highlight 2
# The window has no size until it is drawn, so the die is named.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$v / double($dbu)}}]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $width $::env(IMAGE_PNG)
exit
