`verilator_config
// the package carries every unit's constants
lint_off -rule UNUSEDPARAM -file "*/rtl/trk_pkg.sv"
