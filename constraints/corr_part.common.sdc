set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# downlink and uplink buses
set bus_inputs [get_ports {smp_in[*] code_in[*] ctl_in[*] phase_in[*] dump_in[*] peak_in[*] rd_in[*]}]
set bus_outputs [get_ports {smp_out[*] code_out[*] ctl_out[*] phase_out[*] dump_out[*] peak_out[*] rd_out[*]}]
set_input_delay {*}$outside -max $bus_input_delay $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max $bus_output_delay $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# scan and test controls
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_input_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and only reaches the reset synchronizer beside the west pins, so it is bounded
# by a maximum delay instead of a port budget, and its hold check is dropped because no clock launches it
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
# see above: no hold relation for an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# partition strap
# part_index is tied to a constant in the channel of each instance and never changes while clk runs,
# so it is bounded by one period rather than budgeted against a launching register
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports {part_index[*]}]
# see above: a static strap has no hold relation
set_false_path -hold -from [get_ports {part_index[*]}]
