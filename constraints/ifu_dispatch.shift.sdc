# Dispatch partition, scan shift at 100 MHz

set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test_mode high
set_case_analysis 1 [get_ports test_mode]

set scan_input_delay 3500
set scan_output_delay 3500

source [file join [file dirname [info script]] ifu_dispatch.sdc]
