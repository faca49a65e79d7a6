# Port buffers and electrical repair

source $::env(FLOW_DIR)/common.tcl
read_stage_inputs

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $plan(port_buffer)
repair_design

# The scan enable reaches every flop, so it must have come out of repair as a tree.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set buffers 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      incr buffers
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan enable: $buffers buffers and inverters, largest fanout $widest"

write_stage 7_repair
report_stage_timing 7_repair
