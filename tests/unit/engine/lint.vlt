`verilator_config
// rst_n is both the flops' asynchronous reset and the assertions' disable condition
lint_off -rule SYNCASYNCNET -file "*/rtl/trk_fft.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/trk_sched.sv"
// the package carries every unit's constants
lint_off -rule UNUSEDPARAM -file "*/rtl/trk_pkg.sv"
// the time base port carries the symbol index, which the queue does not need
lint_off -rule UNUSEDSIGNAL -file "*/rtl/trk_sched.sv" -match "*tb_symbol*"
