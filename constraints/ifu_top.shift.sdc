# Top, scan shift at 100 MHz

set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test_mode high
set_case_analysis 1 [get_ports test_mode]

# In shift the AXI clock gate's test enable (test_mode) passes every clk
# pulse, so axi_clk equals clk.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 3} [get_pins u_axi_clock*/GCLK]

set scan_input_delay 3000
set scan_output_delay 3000

source [file join [file dirname [info script]] ifu_top.sdc]
