# Flat timing of a few of the top's ports, for comparison with its timing view
# Each input is timed from its pin at its clock's edge and each output to its
# pin, with the clock and data slews fixed, so that the paths give the figures
# that the view's tables hold.

set out $::env(FLAT_OUT)
file mkdir $out

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# libraries, netlists and parasitics, each copy of a partition under its instance
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ifu_top
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints without port delays or drivers, then the ports under test, each
# against clk at its port, as the view's arcs are
read_sdc $::env(FLAT_SDC)
foreach port $::env(FLAT_FREE) {
  unset_case_analysis [get_ports $port]
}
set_input_transition $::env(FLAT_SLEW) [all_inputs]
foreach port $::env(FLAT_INPUTS) {
  set_input_delay 0 -clock clk [get_ports $port]
}
foreach port $::env(FLAT_OUTPUTS) {
  set_output_delay 0 -clock clk [get_ports $port]
}

# each edge at the pin, outputs from the registers alone
foreach port $::env(FLAT_INPUTS) {
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      report_checks -${edge}_from [get_ports $port] -path_delay $side -format json \
        > [file join $out $port.$check.$edge.json]
    }
  }
}
set registers [all_registers -clock_pins]
foreach port $::env(FLAT_OUTPUTS) {
  foreach side {max min} {
    foreach edge {rise fall} {
      report_checks -from $registers -${edge}_to [get_ports $port] -path_delay $side -format json \
        > [file join $out $port.$side.$edge.json]
    }
  }
}
puts "flat ports: [llength $::env(FLAT_INPUTS)] inputs, [llength $::env(FLAT_OUTPUTS)] outputs"
