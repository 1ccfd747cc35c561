# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

# The input pins that a net reaches, other than those of the given cell.
proc load_iterms {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $skip} {
      continue
    }
    if {[is_repeater $inst]} {
      lappend loads {*}[load_iterms [output_net $inst] $skip]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# scan flops by clock port
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e?)df} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni [dict keys $chain_clocks]} {
    error "[$inst getName] is clocked from '$port', which no chain takes"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# A synchronizer's first stage feeds one flop of its own clock and nothing else, and takes its data from
# the other clock or from a constant. The chain passes straight from it to that second stage, so that
# no chain ends on it and in shift too its output reaches only the second stage.
set follower {}
set second_stages {}
foreach inst $flops {
  set loads [load_iterms [[$inst findITerm Q] getNet] $inst]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  if {![dict exists $domain $second] || [dict get $domain $second] ne [dict get $domain $inst]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set source [source_inst $d_net]
  set constant [expr {$source eq "" ? [llength [$d_net getBTerms]] == 0 : [string match "*__conb_*" [[$source getMaster] getName]]}]
  set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
  if {$constant || $foreign} {
    dict set follower $inst $second
    dict set second_stages $second 1
  }
}
utl::info FLW 40 "[dict size $follower] synchronizer first stages are stitched ahead of their second stage"

# Units of one flop, or of a first stage and its second stage, ordered along a Hilbert curve over the
# die, which keeps neighbours on the curve near each other on the die.
proc hilbert_index {x y order} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set cells [expr {1 << $hilbert_order}]
set units {}
foreach inst $flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  set grid_x [expr {min($cells - 1, int(double($x - [$die xMin]) / $span * $cells))}]
  set grid_y [expr {min($cells - 1, int(double($y - [$die yMin]) / $span * $cells))}]
  lappend units [list [hilbert_index $grid_x $grid_y $hilbert_order] [dict get $domain $inst] $members]
}
set units [lsort -integer -index 0 $units]

# Each clock's flops are cut into its chains by count along the curve.
set chains {}
dict for {port numbers} $chain_clocks {
  set mine [lsearch -all -inline -index 1 -exact $units $port]
  set total 0
  foreach unit $mine {
    incr total [llength [lindex $unit 2]]
  }
  set taken 0
  set part 0
  foreach unit $mine {
    set chain [lindex $numbers $part]
    dict lappend chains $chain {*}[lindex $unit 2]
    incr taken [llength [lindex $unit 2]]
    if {$part < [llength $numbers] - 1 && $taken >= ($part + 1) * $total / [llength $numbers]} {
      incr part
    }
  }
}

proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {point inst} {
  lassign $point px py
  lassign [$inst getLocation] x y
  expr {abs($px - $x) + abs($py - $y)}
}

# Whether a net drives the inv_16 at an SRAM address or mask pin.
proc drives_sram_pin_driver {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match "*__inv_16" [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [[output_net $inst] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Stitch each chain, run the way round that keeps its ends nearest their pins. Each scan input gets a
# buffer at its pin, and the buffer that synthesis left on each scan output now takes the last flop.
set core [$block getCoreArea]
set pin_register_buffers 0
set report [open $chains_report w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set in_pin [pin_centre "scan_in\[$chain\]"]
  set out_pin [pin_centre "scan_out\[$chain\]"]
  set forward [expr {[distance $in_pin [lindex $members 0]] + [distance $out_pin [lindex $members end]]}]
  set backward [expr {[distance $in_pin [lindex $members end]] + [distance $out_pin [lindex $members 0]]}]
  if {$backward < $forward} {
    set reversed {}
    foreach unit [lreverse $members] {
      lappend reversed $unit
    }
    set members {}
    set index 0
    while {$index < [llength $reversed]} {
      set inst [lindex $reversed $index]
      if {[dict exists $second_stages $inst]} {
        lappend members [lindex $reversed $index+1] $inst
        incr index 2
      } else {
        lappend members $inst
        incr index
      }
    }
  }

  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_in_buffer_$chain"]
  lassign $in_pin px py
  $buffer setLocation [expr {min(max($px, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {min(max($py, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  foreach inst $members next [lrange $members 1 end] {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]

    # A register at an SRAM pin can be followed on the curve by a flop hundreds of microns away,
    # past its macro. That wire hangs on the net into the pin's inv_16 and put four address pins
    # over the slew limit, so the chain leaves such a register through a buffer beside it.
    set hop [expr {$next eq "" ? [distance $out_pin $inst] : [distance [$next getLocation] $inst]}]
    if {$hop > [dbu $scan_hop_limit] && [drives_sram_pin_driver $previous]} {
      set master [[ord::get_db] findMaster $scan_buffer]
      set buffer [odb::dbInst_create $block $master "[$inst getName]_scan_buffer"]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$buffer findITerm X] connect $previous
      incr pin_register_buffers
    }
  }

  set out_driver [driver_iterm [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_driver eq "" || ![string match "*__buf_*" [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]
  $out_input disconnect
  $out_input connect $previous

  set first [lindex $members 0]
  set last [lindex $members end]
  puts $report "chain $chain [dict get $domain $first] [llength $members] [$first getName] [$last getName]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 41 "chain $chain on [dict get $domain $first]: [llength $members] flops"
}
close $report
utl::info FLW 42 "$pin_register_buffers SRAM pin registers pass the chain on through a buffer"

