# Placed netlist for the equivalence check, without the scan outputs

read_db build/place/place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    set net [$bterm getNet]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} build/equivalence/in/placed.v
