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

# The list that the constraints read, beside this file unless a session names another
if {![info exists ::budget_registers::path]} {
  set ::budget_registers::path [file join [file dirname [file normalize [info script]]] budget_registers.txt]
  set ::budget_registers::used [dict create]
  set ::budget_registers::failure ""
}

# The words '-clock CLOCK -reference_pin PIN' for the register that the list names for a
# level, mode and clock, and '-clock CLOCK' before the tree. The layout stages set
# ::budget_at_mean and count from the mean arrival instead, because the list is picked on
# the routed levels and must not change the layouts that it is picked on.
proc budget_arrival {level mode clock} {
  if {[info exists ::budget_at_mean] && $::budget_at_mean} {
    return [at_mean_arrival $clock]
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  # An error here must stop the run even where the constraints' reader only warns.
  if {[catch {
    set named [::budget_registers::named $::budget_registers::path $level $mode]
    if {![dict exists $named $clock]} {
      error "budget registers: $::budget_registers::path names no register for $level $mode $clock"
    }
    set pin [::budget_registers::pin [dict get $named $clock] $clock]
  } message]} {
    set ::budget_registers::failure $message
    error $message
  }
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  dict set ::budget_registers::used $clock $pin
  return [list -clock $clock -reference_pin $pin]
}
