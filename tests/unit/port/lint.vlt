`verilator_config
// the package serves every unit, so most of it is unused here
lint_off -rule UNUSEDPARAM -file "*trk_pkg.sv"
