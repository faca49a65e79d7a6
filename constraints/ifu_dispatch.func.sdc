# Dispatch partition, functional mode

set clock_period 1176
create_clock -name clk -period $clock_period [get_ports clk]

# Functional mode: scan shift and the test clock bypass are off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low outside the tester
set_case_analysis 0 [get_ports test_mode]

set scan_input_delay 750
set scan_output_delay 750

source [file join [file dirname [info script]] ifu_dispatch.sdc]
