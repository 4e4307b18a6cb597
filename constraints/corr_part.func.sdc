create_clock -name clk -period 7.518 [get_ports clk]

# functional mode: the reset synchronizer is not bypassed and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# A bus crossing has one period less uncertainty (7.293 ns) for the sender's entry register to
# its far pin and the receiver's pin to its entry register. 2.4 ns out and 5.0 ns in leave the
# sender 4.893 ns and the receiver 2.293 ns, and 0.107 ns for the 20 um channel and for the
# difference in clock arrival between neighbours. Scan ports chain neighbours alike.
set bus_input_delay 5.0
set bus_output_delay 2.4
set scan_input_delay 5.0
set scan_output_delay 2.4
source constraints/corr_part.common.sdc
