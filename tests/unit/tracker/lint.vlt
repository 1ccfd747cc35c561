`verilator_config
// the package carries every unit's constants
lint_off -rule UNUSEDPARAM -file "*/rtl/trk_pkg.sv"
// rst_n is both the flops' asynchronous reset and the assertions' disable condition
lint_off -rule SYNCASYNCNET -file "*/rtl/trk_pilot.sv"
