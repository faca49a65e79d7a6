# Top, common to both modes (read from ifu_top.func.sdc and ifu_top.shift.sdc)

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tag SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc input_budget {clock delay ports} {
  set_input_delay {*}$clock -max $delay [get_ports $ports]
  set_input_delay {*}$clock -min 0 [get_ports $ports]
}

proc output_budget {clock delay ports} {
  set_output_delay {*}$clock -max $delay [get_ports $ports]
  set_output_delay {*}$clock -min 0 [get_ports $ports]
}

# west: redirect
input_budget $core 470 {redir_valid redir_addr[*]}

# north: refill in, miss request out
input_budget $core 590 {refill_valid refill_data[*] refill_set[*] refill_way[*] miss_ready}
output_budget $core 590 {refill_ready miss_valid miss_addr[*] miss_way[*]}

# south: dispatch slots out, queue credits back
output_budget $core 530 {disp_int_valid[*] disp_int_op[*] disp_fp_valid[*] disp_fp_op[*] disp_br_valid[*] disp_br_op[*]}
input_budget $core 530 {credit_int[*] credit_fp[*] credit_br[*]}

# east: AXI4-Lite on axi_clk, half its period each way
input_budget $axi 1180 {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}
output_budget $axi 1180 {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}

# axi_phase comes from a clk register and is sampled at the next axi_clk
# edge, one clk period after its launch, so it gets half of that period.
output_budget $axi 590 {axi_phase}

# reset and test controls
input_budget $core 300 {rst_n scan_en test_mode}

# scan chains, set by the mode
input_budget $core $scan_input_delay {scan_in[*]}
output_budget $core $scan_output_delay {scan_out[*]}
