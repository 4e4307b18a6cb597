source constraints/corr_top.func.sdc

# The flow leaves scan_en and the scan ports free, so that hold is repaired on the shift
# paths as well.
unset_case_analysis [get_ports scan_en]
# test_mode is left free too, because a net held constant is never buffered, and its net runs
# from the east end of the south edge to every partition's west pins.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# reset bypass
# With test_mode free, each reset also reaches its domain's reset pins through the synchronizer's
# bypass multiplexer. Neither sign-off mode has that path (functional mode holds test_mode at 0,
# shift mode holds both resets at 1), so it is bounded as a shift-mode input, 10 ns into a 40 ns
# period, rather than by the functional release bound of the shared constraints.
foreach {port stage} {rst_n u_reset_sync.second_stage host_rst_n u_host_reset_sync.second_stage} {
  set bypass {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $stage*/Q]] -filter "direction == input"] {
    # the scan chain's next flop
    if {[get_property $load lib_pin_name] eq "SCD"} continue
    lappend bypass {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  }
  if {![llength $bypass]} {
    error "flow constraints: no reset bypass after $stage"
  }
  set_max_delay -ignore_clock_latency -from [get_ports $port] -through $bypass 30.0
}

# test ports
# Sign-off times the scan ports in shift mode only. Here they get the whole period, so that hold
# is repaired on them while setup costs no area. Chain 3 belongs to host_clk.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$host_outside -max 0.0 [get_ports {scan_in[3]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$host_outside -max 0.0 [get_ports {scan_out[3]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[3]}]

# scan_en reaches the flops of both clocks and is held in both sign-off modes, so its tree
# is only bounded to settle within a clk period.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] $clk_period
# No clock launches scan_en, so there is no hold relation.
set_false_path -hold -from [get_ports scan_en]

# design repair
# A flow limit, tighter than the Liberty's 2.51 ns, so that repair before routing buffers the
# strip's long nets (Top-level floorplan, Long nets). Design repair keeps SLEW_MARGIN below it.
set_max_transition 1.0 [current_design]
