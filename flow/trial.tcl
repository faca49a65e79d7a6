# Procedures of the metal-only trials: the change's nets found by name, and the
# nearest free spare of each kind

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc trial_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "trial: no instance $name"
}

# A register by its RTL name, without the suffix that synthesis gives its cell
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] {}] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "trial: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "trial: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "trial: [$inst getName]/$name is on no net"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trial: no port $name"
  }
  return [$bterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc inputs_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# An input port's net past its input and hold buffers, up to where it first branches
proc port_input {name} {
  set net [port_net $name]
  while {1} {
    set loads [inputs_of $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# The input pin of the first buffer in the chain that drives a pin
proc buffer_root {iterm} {
  while {1} {
    set source [driver [$iterm getNet]]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $iterm
    }
    set iterm [pin [$source getInst] A]
  }
}

# The cell at the root of a clock pin's tree, behind its buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [$net getName]
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [pin_net $inst A]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# A spare is free while every signal input hangs on its group's tie and no output drives a net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc pick_spare {kind point groups taken {clock ""}} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne "${kind}$::plan(spare_suffix)"} {
      continue
    }
    if {$name in $taken || ![spare_free $inst] || ![string match "spare_${groups}_*" $name]} {
      continue
    }
    if {$clock ne "" && [clock_root [pin $inst CLK]] ne $clock} {
      continue
    }
    set gap [distance $point [center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "trial: no free $kind in the groups spare_${groups}_*"
  }
  return [lindex $best 1]
}

# Where a gate of the change belongs: the mean of the cells already on its nets,
# leaving out nets of many pins and the spare ties
proc neighbours {nets} {
  set points {}
  foreach net $nets {
    if {$net eq "" || [llength [$net getITerms]] > 12 || [string match spare_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

proc mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The nets that the change touches, each once
proc touched {args} {
  foreach net $args {
    if {$net ne "NULL" && $net ni $::touched_nets} {
      lappend ::touched_nets $net
    }
  }
}

# Nets of the change: the sources that the level's change names, then the gates in
# their order, each with its spare, and the pins that move to a gate's output.
# ::gates holds {label kind {pin source ...} clock}, a source being a net of the
# sources or the label of a gate before it; ::moves holds {iterm label}.
proc resolve_gate_nets {} {
  set ::gate_nets {}
  foreach gate $::gates {
    lassign $gate label kind pins
    set nets {}
    foreach {pin source} $pins {
      if {[dict exists $::sources $source]} {
        lappend nets [dict get $::sources $source]
      } elseif {[lsearch -index 0 $::gates $source] < 0} {
        error "trial: $label/$pin takes $source, which is neither a source nor a gate"
      }
    }
    dict set ::gate_nets $label $nets
  }
}

# Spares picked for the gates: each gate is placed at the mean of its neighbours
# in a few rounds, so that gates whose nets join other new gates follow them.
proc pick_spares {groups} {
  resolve_gate_nets
  set points {}
  for {set round 0} {$round < 4} {incr round} {
    foreach gate $::gates {
      lassign $gate label kind pins
      set found [neighbours [dict get $::gate_nets $label]]
      foreach move $::moves {
        if {[lindex $move 1] eq $label} {
          lappend found [center [[lindex $move 0] getInst]]
        }
      }
      foreach {pin source} $pins {
        if {[dict exists $points $source]} {
          lappend found [dict get $points $source]
        }
      }
      foreach other $::gates {
        if {$label in [lindex $other 2] && [dict exists $points [lindex $other 0]]} {
          lappend found [dict get $points [lindex $other 0]]
        }
      }
      if {[llength $found]} {
        dict set points $label [mean $found]
      }
    }
  }
  foreach gate $::gates {
    if {![dict exists $points [lindex $gate 0]]} {
      error "trial: gate [lindex $gate 0] has no cell of the level beside it"
    }
  }
  set picks {}
  set taken {}
  foreach gate $::gates {
    lassign $gate label kind pins clock
    set inst [pick_spare $kind [dict get $points $label] $groups $taken $clock]
    lappend taken [$inst getName]
    dict set picks $label [list [$inst getName] [dict get $points $label]]
  }
  return $picks
}

# The nearest chain flop on the same clock tree as a flop
proc scan_neighbour {flop} {
  set clock [clock_root [pin $flop CLK]]
  set here [center $flop]
  set best ""
  foreach inst [$::block getInsts] {
    if {$inst eq $flop || [string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[[pin $inst SI] getNet] eq "NULL" || [clock_root [pin $inst CLK]] ne $clock} {
      continue
    }
    set gap [distance $here [center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "trial: no chain flop on the clock of [$flop getName]"
  }
  return [lindex $best 1]
}

proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [plain_name [[$iterm getInst] getName]]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}
