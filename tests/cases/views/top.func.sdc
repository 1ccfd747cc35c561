# Top level of the view check in the functional mode: the block's clocks at the top's pins, the
# filter's samples and the packet streams

create_clock -name clk_dsp -period 12.207 [get_ports clk_dsp]
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_propagated_clock [all_clocks]

# The filter's registers are clocked at the block's port register arrival, about 4.0 ns after the
# clock pin at ss on either revision and less at the faster corners, so its 4.3 ns land that much
# after the clock at the top's pin.
set block_insertion 4.0
set_input_delay -clock clk_dsp [expr {4.3 + $block_insertion}] [get_ports {smp_valid smp_data[*] smp_mark}]
set_input_delay -clock clk_sys 10.0 [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set_output_delay -clock clk_sys 10.0 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last irq}]
