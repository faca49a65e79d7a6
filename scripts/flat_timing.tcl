# Flat timing of the assembled block at one corner and in one mode

set out $::env(FLAT_OUT)
file mkdir $out

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_REGISTERS)]
foreach {instance spef} $::env(FLAT_PARASITICS) {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# libraries and netlists
# No LEF is read, so the hierarchy stays as written and each partition's
# parasitics can be read under its instance. Fill cells become empty boxes.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ifu_top

# parasitics, each copy of a partition under its instance
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
sta::redirect_file_begin [file join $out annotation.txt]
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# constraints
# Until the top has its clock tree every clock stays ideal, so each register
# sees the edge itself, which is also where the budgets count from.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated

# The budgets count from the registers named in the committed list, not from the
# one that the clock-arrival procs would pick on this extraction, which can jump
# to another register for a change of a few femtoseconds in the mean.
source scripts/budget_registers.tcl
set named [::budget_registers::named $::env(FLAT_REGISTERS) ifu_top $::env(FLAT_MODE)]
set references [dict create]
rename ::source ::budget_registers::source_file
proc ::source {args} {
  if {[file normalize [lindex $args end]] ne [file normalize $::env(FLAT_PROCS)]} {
    return [uplevel 1 [list ::budget_registers::source_file {*}$args]]
  }
  # An error here must stop the run even where the constraints' reader only warns.
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::named $clock]} {
      set ::failure "budget registers: $::env(FLAT_REGISTERS) names no register for ifu_top $::env(FLAT_MODE) $clock"
      error $::failure
    }
    if {[catch {::budget_registers::pin [dict get $::named $clock] $clock} pin]} {
      set ::failure $pin
      error $::failure
    }
    dict set ::references $clock $pin
    if {!$::propagated} {
      return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin $pin]
  }
  proc ::mean_clock_arrival {args} {
    error "budget registers: the constraints ask for the mean arrival itself, which moves with each extraction"
  }
}
set failure ""
read_sdc $::env(FLAT_SDC)
rename ::source {}
rename ::budget_registers::source_file ::source
if {$failure ne ""} {
  error $failure
}
if {![dict size $references]} {
  error "budget registers: the constraints never asked for a budget register"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# worst slack and total
set summary [open [file join $out summary.txt] w]
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "clocks $::env(FLAT_CLOCKS)"
foreach line [split $::env(FLAT_DATA) |] {
  puts $summary "data $line"
}
puts $summary "period [get_property [get_clocks clk] period]"
foreach {name side} {setup max hold min} {
  puts $summary [format "%s_wns %.2f" $name [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  puts $summary [format "%s_tns %.2f" $name [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

# mean clock arrival at each level's registers, the origin of its budgets
# The pin property gives the tree's latency even for an ideal clock, so an
# ideal run takes the edge itself.
set registers [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  if {[regexp {^(u_slice[0-3]|u_dispatch)/} $name -> instance]} {
    set level $instance
  }
  dict lappend registers $level [expr {$propagated ? [get_property $pin arrival_max_rise] : 0.0}]
}
dict for {level arrivals} $registers {
  puts $summary [format "clock_mean %s %.2f %d" $level \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# each budget register's early and late arrival, and how far its midway point
# lies from the mean of its clock's registers
dict for {clock pin} $references {
  if {!$propagated} {
    puts $summary "reference $clock [get_full_name $pin] edge"
    continue
  }
  set midways {}
  foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [$register instance] ref_name]]} {
      lappend midways [expr {([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2}]
    }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $summary [format "reference %s %s %.2f %.2f %.2f" $clock [get_full_name $pin] $early $late \
    [expr {($early + $late) / 2 - [tcl::mathop::+ {*}$midways] / [llength $midways]}]]
}
close $summary

# worst paths
foreach {name side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > [file join $out $name.rpt]
}

# paths across the partition edges
set interfaces {
  fetch_address {{u_slice*/fa_*}}
  hit_way       {{u_slice*/hit_*}}
  refill_bus    {{u_slice*/rf_*}}
  column_bus    {{u_slice*/col_valid* u_slice*/col_op*}}
  col_pop       {{u_dispatch/col_pop*}}
  perr_grp_drop {{u_slice*/perr*} {u_slice*/grp_drop}}
  buf_free      {{u_slice*/buf_free*}}
  flush         {{u_slice*/flush u_dispatch/flush u_dispatch/flush_offset*}}
  disp_count    {{u_dispatch/disp_count*}}
  south_slots   {{u_dispatch/disp_*_valid* u_dispatch/disp_*_op*}}
  credits       {{u_dispatch/credit_*}}
}
set text [file join $out interfaces.rpt]
file delete $text
dict for {interface points} $interfaces {
  set through {}
  foreach group $points {
    lappend through -through [get_pins $group]
  }
  foreach {name side count} {setup max 200 hold min 20} {
    report_checks -path_delay $side {*}$through -group_path_count $count -endpoint_path_count 1 \
      -format json > [file join $out $interface.$name.json]
    puts "interface $interface $name"
    report_checks -path_delay $side {*}$through -format full_clock_expanded \
      -fields {slew cap fanout input_pin} -digits 1 >> $text
  }
}

# arrival and required time at every partition pin, for the budgets
set pins [open [file join $out pins.tsv] w]
puts $pins "pin\tdirection\tarrival_rise\tarrival_fall\trequired_rise\trequired_fall"
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_dispatch} {
  foreach pin [get_pins $instance/*] {
    set row [list [get_full_name $pin] [get_property $pin direction]]
    foreach property {arrival_max_rise arrival_max_fall required_max_rise required_max_fall} {
      lappend row [get_property $pin $property]
    }
    puts $pins [join $row \t]
  }
}
close $pins
