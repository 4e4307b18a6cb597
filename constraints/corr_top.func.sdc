set clk_period 7.518
set host_clk_period 20.0

source constraints/corr_top.common.sdc

# Functional mode: scan shift off, and both reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set host_outside [at_mean_arrival host_clk]

# resets
# The delays only name each reset's clock, so that check_setup sees a clocked start. The maximum
# delays in the shared constraints bound both resets.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$host_outside 0.0 [get_ports host_rst_n]

# ADC input
set adc_inputs [get_ports {adc_sync adc_data[*]}]
set_input_delay {*}$outside -max 2.7 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# profile stream
set_input_delay {*}$outside -max 3.8 [get_ports prof_ready]
set_input_delay {*}$outside -min 0.0 [get_ports prof_ready]
set_output_delay {*}$outside -max 3.8 [get_ports {prof_valid prof_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {prof_valid prof_data[*]}]

# register port
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host_outside -max 9.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# test ports
# The chains shift only in shift mode, so functional timing holds the scan inputs low.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan outputs carry nothing in functional mode, so they are bounded to a clk period
# rather than budgeted.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $clk_period
# Nothing captures them in functional mode, so there is no hold relation.
set_false_path -hold -to [get_ports {scan_out[*]}]
