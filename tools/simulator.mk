# Simulator for the unit testbenches, which take Verilator's options
UNIT_SIMULATOR := poppy verilate
