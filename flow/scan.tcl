# Scan flop swap

source flow/common.tcl

read_db $floorplan_db
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "[$inst getName] has no scan twin $twin_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  # Each scan input holds its own output until the chains are stitched after global placement.
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_hold"]
  }
  dict set connections SCD [dict get $connections Q]
  dict set connections SCE $scan_enable

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 10 "$swapped flip-flops swapped for their scan twins"

write_db $scan_db
