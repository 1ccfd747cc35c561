# Samples and time mark from the decimation filter, on clk_dsp

set sample_ports [get_ports {smp_valid smp_data[*] smp_mark}]
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 4.3 $sample_ports
set_input_delay {*}$dsp_outside -min 0.0 $sample_ports
