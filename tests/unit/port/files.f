rtl/trk_pkg.sv
rtl/trk_sync.sv
rtl/trk_reset_sync.sv
rtl/trk_clock_gate.sv
tests/unit/models/sky130_fd_sc_hd__sdlclkp_4.sv
rtl/trk_port_fifo.sv
rtl/trk_port_framer.sv
rtl/trk_port_collect.sv
rtl/trk_port_apply.sv
rtl/trk_port_regs.sv
rtl/trk_port_arbiter.sv
rtl/trk_port_outbuf.sv
rtl/trk_port.sv
tests/unit/port/tb_port.sv
