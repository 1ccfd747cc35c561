# Packet streams and interrupt, on clk_sys

set packet_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last irq}]
set sys_outside [at_mean_arrival clk_sys]
set_input_delay {*}$sys_outside -max 10.0 $packet_inputs
set_input_delay {*}$sys_outside -min 0.0 $packet_inputs
set_output_delay {*}$sys_outside -max 10.0 $packet_outputs
set_output_delay {*}$sys_outside -min 0.0 $packet_outputs
