{
  "top": "mouflon_trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_acq.sv",
    "rtl/trk_acq_detect.sv",
    "rtl/trk_acq_lane.sv",
    "rtl/trk_acq_magnitude.sv",
    "rtl/trk_acq_peak.sv",
    "rtl/trk_acq_report.sv",
    "rtl/trk_acq_search.sv",
    "rtl/trk_capture.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_fft.sv",
    "rtl/trk_fft_butterfly.sv",
    "rtl/trk_phasor_rom.sv",
    "rtl/trk_pilot.sv",
    "rtl/trk_pilot_atan.sv",
    "rtl/trk_pilot_buffer.sv",
    "rtl/trk_pilot_channels.sv",
    "rtl/trk_pilot_datapath.sv",
    "rtl/trk_pilot_merge.sv",
    "rtl/trk_pilot_mult.sv",
    "rtl/trk_pilot_report.sv",
    "rtl/trk_pilot_round.sv",
    "rtl/trk_pilot_scan.sv",
    "rtl/trk_port.sv",
    "rtl/trk_port_apply.sv",
    "rtl/trk_port_arbiter.sv",
    "rtl/trk_port_collect.sv",
    "rtl/trk_port_fifo.sv",
    "rtl/trk_port_framer.sv",
    "rtl/trk_port_outbuf.sv",
    "rtl/trk_port_regs.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_rotator.sv",
    "rtl/trk_rotator_cmul.sv",
    "rtl/trk_rotator_lane.sv",
    "rtl/trk_sched.sv",
    "rtl/trk_sram.sv",
    "rtl/trk_sram_driver.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_twiddle_rom.sv",
    "rtl/mouflon_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "clk_sys", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sys_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_mouflon_trk",
    "files": [
      "tb/tb_mouflon_pkg.sv",
      "tb/tb_sample_source.sv",
      "tb/tb_packet_source.sv",
      "tb/tb_report_sink.sv",
      "tb/tb_test_registers.sv",
      "tb/tb_test_resets.sv",
      "tb/tb_test_workload.sv",
      "tb/tb_test_acquisition.sv",
      "tb/tb_test_tracking.sv",
      "tb/tb_test_loops.sv",
      "tb/tb_test_reads.sv",
      "tb/tb_test_queue.sv",
      "tb/tb_test_edges.sv",
      "tb/tb_test_timing.sv",
      "tb/tb_test_gap.sv",
      "tb/tb_test_races.sv",
      "tb/tb_mouflon_trk.sv"
    ],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=acquisition",
      "+test=tracking",
      "+test=loops",
      "+test=reads",
      "+test=queue",
      "+test=edges",
      "+test=timing",
      "+test=gap",
      "+test=races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/system.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/mouflon_trk.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
