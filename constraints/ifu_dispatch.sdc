# Dispatch partition, common to both modes (read from ifu_dispatch.func.sdc and ifu_dispatch.shift.sdc)

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# The block's timing views are written with port_drivers set to 0, since the
# driver on clk would otherwise be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clock [at_mean_arrival clk]

proc input_budget {delay ports} {
  set_input_delay {*}$::clock -max $delay [get_ports $ports]
  set_input_delay {*}$::clock -min 0 [get_ports $ports]
}

proc output_budget {delay ports} {
  set_output_delay {*}$::clock -max $delay [get_ports $ports]
  set_output_delay {*}$::clock -min 0 [get_ports $ports]
}

# Each cross-boundary budget is a split of the 1176 ps period. An input's
# delay is the sender's share plus the wire between the blocks, and an
# output's delay is the wire plus the receiver's share. The splits are those
# of the first cut, rebuilt where flat timing of the routed block showed a
# share too small: the share that the top took there plus about 40 ps
# (Pauraque-IFU integration notes, section Partition budgets from flat
# timing). A pair of partitions keeps one split, so that the two budgets of
# one path never give away the same time twice.

# column bus: slice 420 (column head select), wire 260, dispatch 496
input_budget 680 {col_valid[*] col_op[*]}

# col_pop: dispatch 766 (select, the longest path of the unit), wire 100,
# slice 310 (straight into a register)
output_budget 410 {col_pop[*]}

# flush: top 400 (register, broadcast to five blocks), dispatch 776
input_budget 400 {flush flush_offset[*]}

# South port: the top's 530 ps budget plus 160 ps through the port buffers
# in the strip of top rows below the partition (644 and 607 in flat timing)
output_budget 690 {disp_int_valid[*] disp_int_op[*] disp_fp_valid[*] disp_fp_op[*] disp_br_valid[*] disp_br_op[*]}
input_budget 650 {credit_int[*] credit_fp[*] credit_br[*]}

# disp_count: dispatch 200 (a register), top 976 (wire, event counter)
output_budget 976 {disp_count[*]}

# reset and test controls: the top's 300 ps budget for rst_n and the wire
# across the top (541 in flat timing)
input_budget 590 {rst_n scan_en test_mode}

# scan chains, set by the mode
input_budget $scan_input_delay {scan_in[*]}
output_budget $scan_output_delay {scan_out[*]}
