# Scan flops in place of plain ones
# The kit's flops and scan flops both have only QN, so each DFFHQNxN becomes the
# SDFHxN of the same threshold voltage with its data, clock and output nets kept.

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx* $master]} {
    error "[$inst getName] is $master, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDFHx${drive}_$flavour"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

global_connect
check_supplies

write_stage 5_scan
