# Flatten a mode's constraints into one SDC that stands alone
#
# tclsh scripts/handoff_sdc.tcl --sdc constraints/LEVEL.MODE.sdc --references FILE
#   --procs PROCS.tcl --out FILE [--drivers 0] [--port-delays 0]
#
# The project's SDC is run here with every constraint command recorded rather
# than applied, so variables, loops and procs come out as plain numbers and
# names. The clock-arrival procs file that the budgets source is replaced by the
# reference pins in FILE (lines "CLOCK PIN"), the registers that the committed
# budget list names, which a timing session of the routed layout found there.

namespace eval ::handoff {
  variable options [dict create drivers 1 port-delays 1]
  variable references [dict create]
  variable objects [dict create]
  variable lines {}
  variable comments [dict create]
  variable propagated 0
  variable sources {}
  variable generator [file normalize [info script]]
  variable project [file dirname [file dirname $generator]]
}

foreach {name value} $argv {
  dict set ::handoff::options [string range $name 2 end] $value
}
foreach name {sdc references procs out} {
  if {![dict exists $::handoff::options $name]} {
    puts stderr "handoff_sdc: --$name is missing"
    exit 2
  }
}

# reference pins
set channel [open [dict get $::handoff::options references]]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set ::handoff::references {*}$line
  }
}
close $channel

# output, with the comment above each top-level statement of the project's files
proc ::handoff::origin {} {
  set found {}
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    # Statements of a sourced file run within the source proc below, and those
    # of the file's own procs within theirs.
    if {[dict get $frame type] ne "source" || [dict get $frame file] eq $::handoff::generator ||
        ([dict exists $frame proc] && [dict get $frame proc] ne "::source")} {
      continue
    }
    set file [dict get $frame file]
    if {$found ne "" && [lindex $found 0] ne $file} {
      break
    }
    set found [list $file [dict get $frame line]]
  }
  return $found
}

proc ::handoff::comment_above {file line} {
  variable comments
  set text [split [string trimright [::handoff::read_file $file]] \n]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set row [string trim [lindex $text $index]]
    if {![string match #* $row]} {
      break
    }
    set block [linsert $block 0 $row]
  }
  set key $file:[expr {$index + 1}]
  if {![llength $block] || [dict exists $comments $key]} {
    return {}
  }
  dict set comments $key 1
  return $block
}

proc ::handoff::read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc ::handoff::word {value} {
  variable objects
  if {[dict exists $objects $value]} {
    return $value
  }
  if {[regexp {^[-A-Za-z0-9_.:/*]+$} $value]} {
    return $value
  }
  return [list $value]
}

proc ::handoff::emit {command arguments} {
  variable lines
  set origin [origin]
  if {[llength $origin]} {
    set block [comment_above {*}$origin]
    if {[llength $block]} {
      lappend lines "" {*}$block
    }
  }
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  lappend lines [join $words " "]
}

proc ::handoff::object {command arguments} {
  variable objects
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  set text "\[[join $words " "]\]"
  dict set objects $text 1
  return $text
}

# constraint commands
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_timing_derate
    set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path} {
  proc $command {args} "::handoff::emit $command \$args"
}
proc set_driving_cell {args} {
  if {[dict get $::handoff::options drivers]} {
    ::handoff::emit set_driving_cell $args
  }
}
foreach command {set_input_delay set_output_delay} {
  proc $command {args} [format {
    if {[dict get $::handoff::options port-delays]} {
      ::handoff::emit %s $args
    }
  } $command]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks all_registers} {
  proc $command {args} "::handoff::object $command \$args"
}

# The sourced procs: budgets count from the chosen register's clock arrival,
# and a routed layout's clocks are propagated.
proc ::handoff::arrival {clock} {
  variable references
  variable propagated
  variable lines
  if {![dict exists $references $clock]} {
    error "no reference pin for clock $clock"
  }
  if {!$propagated} {
    set propagated 1
    lappend lines "" "# The layout is routed, so every clock is propagated." \
      "set_propagated_clock \[all_clocks\]"
  }
  set pin [dict get $references $clock]
  lappend lines "" "# $clock budgets count from the clock arrival at $pin, a register" \
    "# picked once near the mean arrival of $clock at every corner and kept for every new extraction."
  return [list -clock $clock -reference_pin [get_pins $pin]]
}

rename source ::handoff::source_file
proc source {path} {
  set path [file normalize $path]
  if {$path eq [file normalize [dict get $::handoff::options procs]]} {
    proc ::at_mean_arrival {clock} {
      return [::handoff::arrival $clock]
    }
    proc ::mean_clock_arrival {args} {
      error "mean_clock_arrival gives a number of one layout and corner; write the budget out"
    }
    return
  }
  if {![string match $::handoff::project/* $path]} {
    error "the constraints source $path, which is neither the project's nor the clock-arrival procs file"
  }
  lappend ::handoff::sources $path
  uplevel #0 [list ::handoff::source_file $path]
}

proc unknown {args} {
  error "the constraints use [lindex $args 0], which this generator does not know"
}

source [dict get $::handoff::options sdc]

# file
set names [lmap path $::handoff::sources {
  string range $path [string length $::handoff::project/] end
}]
set output [open [dict get $::handoff::options out] w]
puts $output "# [file rootname [file tail [dict get $::handoff::options sdc]]] constraints, flattened"
puts $output "# Generated by scripts/handoff_sdc.tcl from [join $names { and }]."
if {![dict get $::handoff::options drivers]} {
  puts $output "# Without input drivers, for writing timing views."
}
if {![dict get $::handoff::options port-delays]} {
  puts $output "# Without port delays."
}
puts $output ""
puts $output "set_units -time ps -capacitance fF"
puts $output ""
puts $output [string trim [join $::handoff::lines \n]]
close $output
