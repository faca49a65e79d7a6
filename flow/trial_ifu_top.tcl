# Trial change of the top: STATUS bit 4 records every response answered SLVERR until
# STATUS is read, and the metal revision goes from 0 to 1

set trial_groups axi
set revision_bits {0}

# the STATUS read decode, from the read logic of STATUS bit 0 (walk running)
# Follow the walk register's output through its buffers to the one gate that
# leads into r_data_q[0] and take the net paired with it in that gate's AND term.
proc status_decode {} {
  set target [pin [register u_axi_regs.r_data_q\[0\]] D]
  set front [list [pin_net [register u_tag_array.walk_busy_q] QN]]
  set found {}
  while {[llength $front]} {
    set front [lassign $front net]
    foreach load [inputs_of $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] == 1} {
        lappend front [pin_net $inst Y]
      } elseif {[reaches [pin_net $inst Y] $target 4]} {
        lappend found $load
      }
    }
  }
  if {[llength $found] != 1} {
    error "trial: [llength $found] gates take walk_busy into r_data_q\[0\]"
  }
  set load [lindex $found 0]
  set group [string index [[$load getMTerm] getName] 0]
  set partners {}
  foreach iterm [[$load getInst] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string index $name 0] eq $group && [$iterm getNet] ne [$load getNet]} {
      lappend partners [$iterm getNet]
    }
  }
  if {[llength [lsort -unique $partners]] != 1} {
    error "trial: walk_busy meets [llength $partners] other nets in [[$load getInst] getName]"
  }
  puts "trial: STATUS decode [[lindex $partners 0] getName], beside walk_busy at [[$load getInst] getName]/[[$load getMTerm] getName]"
  return [lindex $partners 0]
}

proc reaches {net target depth} {
  foreach load [inputs_of $net] {
    if {$load eq $target} {
      return 1
    }
    set inst [$load getInst]
    if {$depth > 0 && ![[$inst getMaster] isSequential] && [$inst findITerm Y] ne "NULL"
        && [reaches [pin_net $inst Y] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set read_bit [register u_axi_regs.r_data_q\[4\]]
set sources [dict create \
  bvalid [port_net s_axi_bvalid] \
  bresp [port_net s_axi_bresp\[1\]] \
  rvalid [port_net s_axi_rvalid] \
  rresp [port_net s_axi_rresp\[1\]] \
  arvalid [port_input s_axi_arvalid] \
  arready [port_net s_axi_arready] \
  aresetn [port_input s_axi_aresetn] \
  status [status_decode] \
  read_bit [pin_net $read_bit D]]

# The flop stores the record and gives it inverted on QN, so the hold term is a NOR
# of QN and the clear.
set axi_clock [clock_root [pin $read_bit CLK]]
set gates [list \
  [list set AO32x1 {A1 bvalid A2 bresp A3 bresp B1 rvalid B2 rresp}] \
  [list clear AND3x1 {A arvalid B arready C status}] \
  [list keep NOR2x1 {A seen B clear}] \
  [list next OA21x2 {A1 set A2 keep B aresetn}] \
  [list seen SDFHx1 {D next} $axi_clock] \
  [list record INVx1 {A seen}] \
  [list read AO32x1 {A1 clear A2 record A3 record B1 read_bit B2 read_bit}]]
set moves [list [list [pin $read_bit D] read]]
set scan_gate seen
