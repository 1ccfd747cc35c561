# Scan chain ports: chains 0 to 6 on clk_dsp, chain 7 on clk_sys

set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set dsp_test_delay [expr {$test_port_share * $dsp_period}]
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max $dsp_test_delay $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max $dsp_test_delay $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0.0 $dsp_scan_out

set sys_test_delay [expr {$test_port_share * $sys_period}]
set sys_outside [at_mean_arrival clk_sys]
set_input_delay {*}$sys_outside -max $sys_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$sys_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sys_outside -max $sys_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {scan_out[7]}]
