create_clock -name clk -period 40.0 [get_ports clk]

# shift mode: the reset synchronizer is bypassed and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset is held off so that shifting never clears a register
set_case_analysis 1 [get_ports rst_n]

set bus_input_delay 10.0
set bus_output_delay 10.0
set scan_input_delay 10.0
set scan_output_delay 10.0
source constraints/corr_part.common.sdc
