# Procedures of the ECO stages on the released routed top

source $::env(ECO_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database keeps the brackets of bus names escaped, as the released netlist had them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

proc sta_pin {inst_name pin} {
  return [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin"]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instances of the ECO: the cells and flops that the plan adds
proc eco_instances {} {
  set insts {}
  foreach cell $::eco_cells {
    lappend insts [eco_inst [lindex $cell 0]]
  }
  foreach flop $::eco_flops {
    lappend insts [eco_inst [lindex $flop 0]]
  }
  return $insts
}

# The nets of the ECO: new nets and those whose pins it changed, as far as they still exist
proc eco_nets {} {
  set nets {}
  foreach name $::eco_touched {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst [eco_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Timing of the ECO's endpoints, the data pins of the changed and new registers
proc eco_endpoints {} {
  set pins {}
  foreach item $::eco_reconnect {
    lassign $item inst_name pin_name
    set inst [eco_inst $inst_name]
    if {[[$inst getMaster] isSequential]} {
      lappend pins [sta_pin $inst_name $pin_name]
    } else {
      # a kept buffer chain: its register is the chain's end
      lappend pins {*}[eco_chain_end $inst]
    }
  }
  foreach flop $::eco_flops {
    lappend pins [sta_pin [lindex $flop 0] D]
    lappend pins [sta_pin [lindex $flop 0] SI]
  }
  return $pins
}

proc eco_chain_end {inst} {
  while {![[$inst getMaster] isSequential]} {
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set next $load
        }
      }
    }
    if {$next eq ""} {
      error "eco: the buffer chain at [$inst getName] ends in no register"
    }
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
  }
  return [list [sta_pin [$inst getName] $pin]]
}

proc report_eco_timing {title} {
  set file [file join $::reports $title.eco_timing.rpt]
  set endpoints [eco_endpoints]
  sta::redirect_file_begin $file
  foreach corner {slow fast} {
    report_checks -to $endpoints -path_delay max -corner $corner -group_path_count [llength $endpoints] \
      -endpoint_path_count 1 -format end
    report_checks -to $endpoints -path_delay min -corner $corner -group_path_count [llength $endpoints] \
      -endpoint_path_count 1 -format end
  }
  sta::redirect_file_end
  foreach corner {slow fast} {
    set setup [eco_worst $endpoints max $corner]
    set hold [eco_worst $endpoints min $corner]
    puts [format "eco timing %s %s: setup %.1f ps, hold %.1f ps at the ECO's endpoints" $title $corner $setup $hold]
  }
}

proc eco_worst {endpoints kind corner} {
  set worst 1e9
  foreach pin $endpoints {
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {[llength $path]} {
      set slack [get_property [lindex $path 0] slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
