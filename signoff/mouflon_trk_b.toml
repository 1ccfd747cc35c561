# Revision B: the notch's top edge raised by an ECO on revision A's final layout, under the same limits
include = ["signoff/mouflon_trk.limits.toml", "signoff/power_sources_b.toml"]
design = "design.json"

# Revision B's own targets, which the project's floorplan check measures on the placed layout
# (make check-floorplan-b): the notch's top edge raised by a tenth of the frozen outline's free area
# over the notch's width, rounded up to whole rows (37 rows, 100.64 um), with no macro or halo in the
# strip; utilization of the free area between 46% and 60% at placement (46.6% at the outline); each
# band of logic at most 60% at placement, and each 100 um bin of the core at most 72% of its free
# sites; every chain in revision A's order. The scan shift, the four-state check after reset
# and the SRAM pin slew run on the final layout (make check-scan-b check-x-netlist-b sram-pin-slew-b).

[files]
synth = "build/synth/mouflon_trk.v"
def = "build/revb/final/mouflon_trk.def"
gds = "build/revb/final/mouflon_trk.gds"

# What the ECO must leave as revision A had it. The sample and mark pins move north with the notch's
# top edge, so their shapes are excepted. Placement, the netlist and the clock tree are not kept:
# the strip's cells are placed again, repairs resize and buffer, and the tree is built again. The
# outline is not kept either, since the notch's top edge moves; its bounding box is held by the
# die_area_um2 goal of the limits. The pin order is kept: sign-off's edge rule finds the moved sample
# pins on the same edge, in the same order.
[frozen]
start = "build/final/mouflon_trk.def"
keep = ["logic", "ports", "pins", "pin_order"]
except = ["smp_*"]
reason = "the sample and mark pins move north with the notch's top edge, at the same x and in the same order"

# memories, with run-time LEFs that give their input pins antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# modes: one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/mouflon_trk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mouflon_trk.sdc"]

# ports beyond the specification's budgets
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.88]
output_ns = [0.0, 4.88]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the kit's 0.04 ns limit is met by no cell through a wire; an inv_16 beside each pin drives it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# crossings between clk_dsp and clk_sys
[[crossing]]
scheme = "synchroniser"
from = ["u_port.u_fifo_in.rd_gray", "u_port.u_fifo_in.wr_shown_gray", "u_port.u_fifo_out.rd_gray", "u_port.u_fifo_out.wr_shown_gray"]
reason = "Gray-coded FIFO pointers, moved one step a cycle, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.u_regs.cfg_irq_en", "u_port.u_collect.alive"]
reason = "IRQ_EN and the clk_dsp end's out-of-reset level, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_port.u_fifo_in.g_word*.stored", "u_port.u_fifo_out.g_word*.stored"]
to = ["u_port.u_fifo_in.rd_data", "u_port.u_fifo_out.rd_data"]
reason = "a FIFO word is written before its pointer is published and read only once the synchronized pointer shows it"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_sys_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_sys_n"]
modes = ["shift"]
reason = "scan_mode hands the reset pins straight to the flops, and the pins are held inactive while shifting"

# power: 2.5 mW in each SRAM at full load, the specification's figure
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5
sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5
sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.5

# the committed feed points follow the revision B grid step's
[[rebuilt]]
committed = "signoff/power_sources_b.toml"
built = "build/revb/grid/power_sources.toml"
