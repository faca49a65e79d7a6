# Trial change of the slice: the banks' read registers are not loaded in a flush cycle

set trial_groups core
set revision_bits {}

# The enable of both read clock gates comes from read_valid through an inverter of
# its QN and one strong buffer. The NOR takes the buffer's input, so the buffer
# still drives the two gates and the select stage's AND beside them.
set enable [buffer_root [pin [trial_inst u_bank0.u_read_gate.u_icg] ENA]]
if {[buffer_root [pin [trial_inst u_bank1.u_read_gate.u_icg] ENA]] ne $enable} {
  error "trial: the two read clock gates have different enables"
}
set sources [dict create \
  read_valid_n [pin_net [register read_valid] QN] \
  flush [port_input flush] \
  enable [$enable getNet]]
if {[pin_net [[driver [dict get $sources enable]] getInst] A] ne [dict get $sources read_valid_n]} {
  error "trial: the read clock gates' enable is not read_valid inverted"
}

set gates [list [list gate NOR2x1 {A read_valid_n B flush}]]
set moves [list [list $enable gate]]
set scan_gate ""
