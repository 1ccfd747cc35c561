# Mouflon-TRK block limits, from the specification's targets.
kind = "block"
kit = "sky130hd"
cells = 38000                  # planned size: about 38,000 cells

[limits]
ir_drop_pct = 3.0              # per rail, with 2.5 mW per SRAM at full load

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power grid on met4 and met5

# Functional mode: clk_dsp at 81.92 MHz, clk_sys at 50 MHz, asynchronous.
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: both clock pins driven at 20 MHz.
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_sys"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Samples and time mark from the abutting decimation filter.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.3]

# Packet streams to the fabric across the die.
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput: one channel update and one acquisition hypothesis per 2,304-cycle symbol time.
[[goal]]
figure = "bench_symbol_cycles"
max = 2304

[[goal]]
figure = "bench_hypothesis_cycles"
max = 2304

# Outline from 42% starting utilization on the frozen RTL's netlist: the 2,531.84 um width that the
# north macro row sets, by a height rounded up to row pairs (1,708.16 or 1,713.60 um, as the netlist's
# exact area falls). Sign-off measures the bounding box, which the revision with the raised notch
# edge keeps.
[[goal]]
figure = "die_area_um2"
max = 4338600
