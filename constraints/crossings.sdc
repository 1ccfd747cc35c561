# Crossings between clk_dsp and clk_sys

# The clocks are asynchronous. Data crosses only as Gray-coded FIFO pointers, through two-flop
# synchronizers or as FIFO words held stable until their pointer has crossed, so each direction is
# bounded by the clk_dsp period without clock latency, which keeps pointer skew under one cycle.
set crossing_bound $dsp_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sys] -to [get_clocks clk_dsp]

# A crossing has no hold relation, as the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_dsp]
