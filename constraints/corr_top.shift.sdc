set clk_period 40.0
set host_clk_period 40.0

source constraints/corr_top.common.sdc

# Scan shift: every chain shifts, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass their input straight through in test mode.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive during shift, so that no flop is cleared.
set_case_analysis 1 [get_ports rst_n]
# Held inactive like rst_n.
set_case_analysis 1 [get_ports host_rst_n]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set host_outside [at_mean_arrival host_clk]

# clk ports
set clk_inputs [get_ports {rst_n adc_sync adc_data[*] prof_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {prof_valid prof_data[*] scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# host_clk ports
set host_inputs [get_ports {host_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[3]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] scan_out[3]}]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
