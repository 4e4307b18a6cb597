# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period $host_clk_period [get_ports host_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# partition buses
# Slot 3 of a partition's code output (bits 7:6) is 0 by definition, and its timing view has no
# arc to those pins, so the next partition's code inputs there are held constant.
set_case_analysis 0 [get_pins {u_part0/code_out[6] u_part0/code_out[7] u_part1/code_out[6] u_part1/code_out[7] u_part2/code_out[6] u_part2/code_out[7]}]

# register port, host_clk to clk

# The request leaves a host_clk register for a two-stage synchronizer on clk.
# Bounded to one clk period instead of timed, because the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_pins {u_register_file.u_request_sync.first_stage*/D}] $clk_period
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_pins {u_register_file.u_request_sync.first_stage*/D}]

# The held fields load only at the host_clk edge that raises the request and hold until the
# next request, through a host reset too. The clk side takes them only on execute, into the
# write logic and the read-select registers. One clk period lets them settle before that edge,
# which comes at least two clk edges after their change (assertions
# request_fields_settled_at_execute and request_fields_stable_while_requested in
# register_file). The read multiplexer behind the select registers is an ordinary clk path.
set_max_delay -ignore_clock_latency -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_addr*/CLK u_register_port.request_wdata*/CLK}] -to [get_clocks clk] $clk_period
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_addr*/CLK u_register_port.request_wdata*/CLK}] -to [get_clocks clk]

# register port, clk to host_clk

# The acknowledge leaves a clk register for a two-stage synchronizer on host_clk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_register_port.u_acknowledge_sync.first_stage*/D}] $clk_period
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_register_port.u_acknowledge_sync.first_stage*/D}]

# The read data register is loaded a clk cycle before the acknowledge rises and then holds,
# and reg_rdata takes it only once the synchronized acknowledge has risen.
set_max_delay -ignore_clock_latency -from [get_pins {u_register_file.read_data*/CLK}] -to [get_clocks host_clk] $clk_period
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_pins {u_register_file.read_data*/CLK}] -to [get_clocks host_clk]

# resets

# rst_n is asserted asynchronously and released through the reset synchronizers of the top
# and of each partition. One clk period keeps the releases within a cycle of each other.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# The release is asynchronous to clk, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n]

# host_rst_n is asserted asynchronously and released through its synchronizer on host_clk.
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] $host_clk_period
# The release is asynchronous to host_clk, so there is no hold relation.
set_false_path -hold -from [get_ports host_rst_n]
