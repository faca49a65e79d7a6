# The registers that port budgets count from, as constraints/budget_registers.txt names them

namespace eval ::budget_registers {}

# {clock name} for one level and mode, from the lines "LEVEL MODE CLOCK PIN"
proc ::budget_registers::named {path level mode} {
  if {![file isfile $path]} {
    error "budget registers: missing $path"
  }
  set channel [open $path]
  set lines [split [::read $channel] \n]
  close $channel
  set found [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> row_level row_mode clock name]} {
      error "budget registers: $path:$number: can't read '$line'"
    }
    if {$row_level ne $level || $row_mode ne $mode} {
      continue
    }
    if {[dict exists $found $clock]} {
      error "budget registers: $path names two registers for $level $mode $clock"
    }
    dict set found $clock $name
  }
  if {![dict size $found]} {
    error "budget registers: $path names no register for $level $mode"
  }
  return $found
}

# The clock pin of the named register. Patterns match more than one pin, so the
# name must be one pin's exact name, and that pin a rising-edge register's on the clock.
proc ::budget_registers::pin {name clock} {
  set matches [lsearch -all -inline -exact [lmap pin [get_pins -quiet $name] {get_full_name $pin}] $name]
  if {[llength $matches] != 1} {
    error "budget registers: $clock: $name is not in the design"
  }
  set pin [get_pins $name]
  set registers [lmap register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {get_full_name $register}]
  if {$name ni $registers} {
    error "budget registers: $clock: $name is not the clock pin of a register on the rising edge of $clock"
  }
  return $pin
}
