# Picture of the ECO'd top around the AXI block's fence, with the ECO's cells highlighted

foreach lef [concat $::env(LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# the fence of the ECO's cells, with a margin
set region [$block findRegion axi]
set box [lindex [$region getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set margin 3.0
set area [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
  [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]

select -type Inst -name eco_* -highlight 0
select -type Inst -name u_axi_regs.log_q\[15\]* -highlight 1
select -type Inst -name u_counters.log_more_q* -highlight 1
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
save_image -area $area -width $width $::env(IMAGE_PNG)
exit
