# Synthesis of one level with gatesyn; tools.mk passes the settings in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries: standard cells at the slow corner, LVT first, then the macros
read_liberty {*}$::env(SYNTH_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}$::env(SYNTH_LEFS)

# cells
# Only flip-flops with a scan twin (DFFHQN to SDFH) are mapped, since scan is
# swapped in after the floorplan. The platform's own bars come first.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the final netlist can be proved against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
set_reset_inputs $::env(SYNTH_RESETS)

# revision tie pairs
# Both cells of every pair stay, although one output is open, and the nets that the
# chosen cells drive stay as nets, so the ID read logic takes them as inputs and not as
# constants. A metal-only release can then change a revision bit by one connection.
set revision_ties [get_cells -quiet -hierarchical -filter {ref_name =~ TIE*} *u_revision*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
  set_dont_touch [get_nets -hierarchical {*u_revision.high *u_revision.low}]
}
puts "revision tie cells kept: [llength $revision_ties]"

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, which
# the SDC takes from the built tree. Before the tree that arrival is the edge
# itself, so the tree's depth must not be charged to the ports here.
set_clock_latency 0 [all_clocks]

# build
synthesize -stages $out/stages

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
