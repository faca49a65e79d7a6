# Top, functional mode

set clock_period 1176
create_clock -name clk -period $clock_period [get_ports clk]

# Functional mode: scan shift and the test clock bypass are off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, so the AXI clock gate follows axi_phase
set_case_analysis 0 [get_ports test_mode]

# axi_clk is clk with every second pulse passed by the clock gate in
# u_axi_clock: the rising edges of clk edges 1 and 5, the fall of edge 2. The
# clock is created on the gate's output, whose only timing arc comes from its
# clock pin, so its latency follows the tree and not the phase register.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock*/GCLK]

set scan_input_delay 588
set scan_output_delay 588

source [file join [file dirname [info script]] ifu_top.sdc]
