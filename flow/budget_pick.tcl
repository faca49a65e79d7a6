# The register nearest the mean clock arrival at every corner, for each clock of
# one mode, on the final layout and its hand-off parasitics with every corner loaded

source $::env(FLOW_DIR)/common.tcl

read_libraries {slow typical fast}
read_db $::env(STAGE_INPUT)
setup_wires
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC)

set out [open $::env(BUDGET_PICK) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference pin for $name: is its clock propagated?"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $out "$name $pin"
  puts "picked $name: $pin"

  # its arrival against the mean of the level's registers at each corner, in ps
  dict for {corner found} [::clock_arrival::sinks $name] {
    set mean [::clock_arrival::mean $found]
    dict for {sink time} $found {
      if {[get_full_name $sink] eq $pin} {
        puts [format "picked %s at %s: %+.1f ps from the mean of %d registers" $name $corner \
          [expr {$time - $mean}] [dict size $found]]
      }
    }
  }
}
close $out
