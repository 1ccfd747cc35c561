include = "signoff/mouflon_trk.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mouflon_trk.v"

# memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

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
