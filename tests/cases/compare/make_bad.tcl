# A copy of a final layout with one SRAM moved east by one site and one west pin moved north by one
# track, and the list of the items that the comparison must then fail on

source flow/common.tcl

read_db $::env(COMPARE_SOURCE)
set block [ord::get_db_block]

set macros [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set macro [$block findInst [lindex $macros 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $site_width}] $y
$macro setPlacementStatus $status

# the first signal pin on the west edge, by name
set west [[$block getDieArea] xMin]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $west} {
        lappend pins [$bterm getName]
      }
    }
  }
}
set pin [lindex [lsort -dictionary $pins] 0]
set bterm [$block findBTerm $pin]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] + [$layer getPitch]}] [$box xMax] [expr {[$box yMax] + [$layer getPitch]}]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus $status

write_db $::env(COMPARE_BAD)
set out [open $::env(COMPARE_EXPECTED) w]
puts $out "SRAM [$macro getName]"
puts $out "pin $pin"
close $out
utl::info FLW 90 "moved [$macro getName] by one site and $pin by one track"
