# Fetch slice, common to both modes (read from ifu_slice.func.sdc and ifu_slice.shift.sdc)

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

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
# share too small: the share that a neighbour took there plus about 40 ps
# (Pauraque-IFU integration notes, section Partition budgets from flat
# timing). A pair of partitions keeps one split, so that the two budgets of
# one path never give away the same time twice.

# fetch address: top 560 (fetch address register in the west band, repeaters
# across the keep-out to the far corner; 506 in flat timing), slice 616 (row
# select, hold buffers, SRAM setup)
input_budget 560 {fa_valid fa_offset[*] fa_row_l[*] fa_row_n[*]}

# hit-way broadcast: top 810 (tag compare, parity, way disable, wire to
# eight banks; 767 in flat timing), slice 366 (way mux, parity of the
# chosen way)
input_budget 810 {hit_valid hit_way_l[*] hit_way_n[*]}

# refill bus: top 500 (refill bus register, 320-bit bus to the corners; 459
# in flat timing), slice 676 (address select of six SRAMs, refill write
# registers)
input_budget 500 {rf_valid rf_set[*] rf_way[*] rf_data[*]}

# column bus: slice 420 (column head select), wire 260, dispatch 496
output_budget 756 {col_valid[*] col_op[*]}

# col_pop: dispatch 766 (select, the longest path of the unit), wire 100
# (44 in flat timing), slice 310 (straight into a register)
input_budget 866 {col_pop[*]}

# perr out and grp_drop back in one cycle: slice 150 (slot register flags),
# top 540 (wires to the spine, OR of eight, broadcast; 498 in flat timing),
# slice 486 (column write enables and slot register loads)
output_budget 1026 {perr[*]}
input_budget 690 {grp_drop}

# buf_free: slice 200 (a register), top 976 (buffer-room check, issue)
output_budget 976 {buf_free[*]}

# flush: top 510 (register in the west band, broadcast to five blocks; 460 in
# flat timing), slice 666
input_budget 510 {flush}

# strap, reset and test controls: the top's 300 ps budget for rst_n and the
# wire across the top (688 in flat timing)
input_budget 200 {slice_id[*]}
input_budget 730 {rst_n scan_en test_mode}

# scan chains, set by the mode
input_budget $scan_input_delay {scan_in[*]}
output_budget $scan_output_delay {scan_out[*]}
