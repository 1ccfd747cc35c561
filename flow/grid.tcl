# Power grid

source flow/common.tcl

read_db $scan_db
set block [ord::get_db_block]

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The upright banks turn their met4 rings east-west, parallel to the straps. The straps come in pairs
# 3.4 um apart, ground below power, at a pitch that spans the rings' inner lines: one pair lies on the
# lower vssd1 and vccd1 lines of every bank, another on the upper vccd1 line.
set bank_y 1e9
foreach inst [$block getInsts] {
  set orientation [$inst getOrient]
  if {![[$inst getMaster] isBlock] || $orientation ni {R90 MXR90}} {
    continue
  }
  set bank_y [expr {min($bank_y, [microns [[$inst getBBox] yMin]])}]
  set ring_x 1e9
  foreach mpin [[[$inst getMaster] findMTerm vssd1] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        set ring_x [expr {min($ring_x, [microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
      }
    }
  }
}
set core_y [microns [[$block getCoreArea] yMin]]
set met5_offset [expr {fmod($bank_y + $ring_x - $core_y, $met5_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_stripe_width -pitch $met4_stripe_pitch -offset [expr {$met4_stripe_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -extend_to_boundary -width $met5_strap_width -pitch $met5_strap_pitch -spacing $met5_strap_spacing -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# The grid is fed only where the met5 straps meet the outer edges of the block, never across the notch
# edges: at the west edge, and at the east edge north of the notch.
set die [$block getDieArea]
set die_width [$die xMax]
set notch_y [expr {[$die yMax] / 2}]
set feed [dbu $feed_length]
set met5 [[ord::get_db_tech] findLayer met5]
set sources [open $power_sources w]
foreach {net_name type} {VPWR POWER VGND GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set feeds 0
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      set ends {}
      if {[$box xMin] == 0} {
        lappend ends 0 $feed
      }
      if {[$box xMax] == $die_width && [$box yMin] > $notch_y} {
        lappend ends [expr {$die_width - $feed}] $die_width
      }
      foreach {x0 x1} $ends {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
        lappend points [format {["met5", %.3f, %.3f]} [microns [expr {($x0 + $x1) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr feeds
      }
    }
  }
  if {!$feeds} {
    error "no met5 strap of $net_name reaches an outer edge"
  }
  utl::info FLW 20 "$net_name is fed at $feeds strap ends"
  puts $sources "$net_name = \[[join $points {, }]\]"
}
close $sources

check_supply_pins
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name -floorplanning
}

write_db $grid_db
