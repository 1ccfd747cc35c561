# Reset pins

# Both resets assert asynchronously and are released through the reset synchronizers (in shift straight
# to the flops), so each pin gets a bound without clock latency and no hold check.
set reset_ports [get_ports {rst_dsp_n rst_sys_n}]
set reset_bound [expr {0.5 * $dsp_period}]
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports
