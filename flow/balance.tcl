# clk_dsp taps balanced on the routed layout's extraction
#
# The tree step evens the taps out on the placement's estimate, in pads of about 0.2 ns. On the
# routed layout the taps' middles came out up to 0.35 ns apart, and below a tap of bank gates the
# gates' registers up to 0.5 ns apart, since a gate whose bank is spread drives it through a buffer
# more. Here the clock is evened out on the extraction at three levels, lowest first: the drive
# buffers behind one bank gate, the gates below one tap of gates, and the taps. At each level the
# points of a group aim at the latest middle that any of them reaches with all its pads taken off and
# its own cell at its fastest size; pads come off or go on in whole steps, as the timer measures a
# pad on the extraction, and then the pads and the point itself take the size that brings the middle
# nearest the aim, among those that keep the slew at the next cells' inputs within 0.3 ns at ss. A middle is that of the earliest and
# latest arrival at the clock pins below. Only the changed cells move, and only their nets are routed
# again.
#
# The extraction is OpenRCX's with the kit's slow rules, read from BALANCE_SPEF: the router's own
# extraction reads the clock arrivals up to 0.24 ns off OpenRCX's (run record, The taps on the routed
# extraction). The stage runs three rounds: each starts from the last one's routes extracted again,
# so that its changes are gauged on the wires of the last's.

source flow/common.tcl
source flow/eco_steps.tcl

# The last round changes sizes alone (BALANCE_MODE sizes), so that it makes no net and joins no pin
# to another net: the rounds before it time the nets that they make or join without wire, and the
# legalizer then sets the cells on them up to 90 um apart, which put one tap of revision B 0.5 ns
# after its aim. Its points aim at their group's median, and only those more than the tolerance off
# it change.
set sizes_only [expr {[info exists ::env(BALANCE_MODE)] && $::env(BALANCE_MODE) eq "sizes"}]

open_balance_layout
set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(BALANCE_REPORT)

proc pin_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::db_to_sta_pin $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc is_gate {inst} {
  string match "*sdlclkp*" [[$inst getMaster] getName]
}
proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}
proc clock_output {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]
}

# Clock pins below a cell, through the tree's buffers, the repairs' buffers and the bank gates;
# antenna diodes aside.
proc sinks_below {inst} {
  set front [input_loads [[clock_output $inst] getNet]]
  set sinks {}
  while {[llength $front]} {
    set iterm [lindex $front 0]
    set front [lrange $front 1 end]
    set load [$iterm getInst]
    if {[string match "*diode*" [[$load getMaster] getName]]} {
      continue
    }
    if {[is_repeater $load] || [is_gate $load]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set front [concat $front [input_loads [$output getNet]]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the bank gates below a tap, through the tree's buffers
proc gates_below {tap} {
  set front [input_loads [[clock_output $tap] getNet]]
  set gates {}
  while {[llength $front]} {
    set load [[lindex $front 0] getInst]
    set front [lrange $front 1 end]
    if {[is_gate $load]} {
      lappend gates $load
    } elseif {[is_repeater $load]} {
      set front [concat $front [input_loads [[clock_output $load] getNet]]]
    }
  }
  return $gates
}

# the drive buffers beside a bank gate
proc drives_of {gate} {
  lmap iterm [input_loads [[clock_output $gate] getNet]] {
    if {![string match "clock_bank_*_drive_*" [[$iterm getInst] getName]]} continue
    $iterm getInst
  }
}

# earliest and latest arrival at the clock pins below a point
proc window {point} {
  set arrivals {}
  foreach iterm [dict get $::sinks $point] {
    set arrival [pin_arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
proc middle {point} {
  lassign [window $point] low high
  expr {($low + $high) / 2}
}

# the pads ahead of a point, the one that drives it first
proc pads_of {point} {
  set pads {}
  set inst $point
  while {1} {
    set driver [driver_iterm [[clock_input $inst] getNet]]
    if {$driver eq "" || ![string match "clock_pad_*" [[$driver getInst] getName]]} {
      return $pads
    }
    set inst [$driver getInst]
    lappend pads $inst
  }
}

# The points at each level, in groups whose members aim at one middle
set taps [lmap inst [$block getInsts] {
  if {![string match "clock_tap_*" [$inst getName]]} continue
  set inst
}]
set groups {}
foreach tap $taps {
  if {![string match "*_gates" [$tap getName]]} {
    continue
  }
  set gates [gates_below $tap]
  foreach gate $gates {
    set drives [drives_of $gate]
    if {[llength $drives] > 1} {
      lappend groups drive $drives
    }
  }
  if {[llength $gates] > 1} {
    lappend groups gate $gates
  }
}
lappend groups tap $taps
set sinks {}
foreach {level points} $groups {
  foreach point $points {
    dict set sinks $point [sinks_below $point]
  }
}

# The tree step holds its taps and pads against repairs; here they are the cells that change.
set trunk {}
foreach inst [concat [$block getInsts]] {
  if {([regexp {^clock_(tap|pad|bank)_} [$inst getName]] || [is_gate $inst]) && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend trunk [$inst getName]
  }
}

set before {}
foreach tap $taps {
  dict set before $tap [list [middle $tap] [window $tap] [llength [pads_of $tap]] [[$tap getMaster] getName]]
}
set all_before [concat {*}[lmap tap $taps {window $tap}]]
utl::info FLW 92 [format "%d taps, middles %.3f to %.3f ns, clock pins %.3f to %.3f ns" [llength $taps] \
    [tcl::mathfunc::min {*}[lmap v [dict values $before] {lindex $v 0}]] \
    [tcl::mathfunc::max {*}[lmap v [dict values $before] {lindex $v 0}]] \
    [tcl::mathfunc::min {*}$all_before] [tcl::mathfunc::max {*}$all_before]]

set changed {}
set touched_nets {}
set removed 0
set added 0
set resized 0
set pad_master [$db findMaster $clock_pad_buffer]
set sizes [lmap name $clock_balance_sizes {$db findMaster $name}]
set gate_sizes [lmap name $clock_balance_gate_sizes {$db findMaster $name}]

proc touch {inst} {
  dict set ::changed $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set ::touched_nets [[$iterm getNet] getName] 1
    }
  }
}

proc remove_pad {pad} {
  set out_net [[$pad findITerm X] getNet]
  set in_net [[$pad findITerm A] getNet]
  foreach iterm [input_loads $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  dict unset ::touched_nets [$out_net getName]
  dict unset ::changed $pad
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  dict set ::touched_nets [$in_net getName] 1
  incr ::removed
}

proc add_pad {point} {
  set input [clock_input $point]
  set in_net [$input getNet]
  regsub -all {\W+} [regsub {^clock_tap_} [$point getName] ""] _ label
  set name "clock_pad_${label}_balance_$::added"
  while {[$::block findInst $name] ne "NULL"} {
    append name _
  }
  set pad [odb::dbInst_create $::block $::pad_master $name]
  lassign [$input getAvgXY] found x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set out_net [odb::dbNet_create $::block "${name}_out"]
  $out_net setSigType CLOCK
  $input disconnect
  $input connect $out_net
  [$pad findITerm X] connect $out_net
  [$pad findITerm A] connect $in_net
  touch $pad
  incr ::added
  return $pad
}

# the slowest edge at the inputs that a cell drives
proc load_slew {cell} {
  set slew 0.0
  foreach iterm [input_loads [[clock_output $cell] getNet]] {
    foreach vertex [[sta::db_to_sta_pin $iterm] vertices] {
      set slew [expr {max($slew, [$vertex slew rise max] * 1e9, [$vertex slew fall max] * 1e9)}]
    }
  }
  return $slew
}

# Sizes, one cell at a time, in a few sweeps, whichever brings the middle nearest the aim.
proc tune {point aim cells} {
  set error [expr {abs([middle $point] - $aim)}]
  for {set sweep 0} {$sweep < 3} {incr sweep} {
    set better 0
    foreach cell $cells {
      set start [$cell getMaster]
      set best $start
      foreach size [expr {[is_gate $cell] ? $::gate_sizes : $::sizes}] {
        $cell swapMaster $size
        set trial [expr {abs([middle $point] - $aim)}]
        if {$trial < $error - 0.001 && [load_slew $cell] <= $::clock_balance_slew} {
          set error $trial
          set best $size
        }
      }
      $cell swapMaster $best
      if {$best ne $start} {
        touch $cell
        incr ::resized
        set better 1
      }
    }
    if {!$better} {
      break
    }
  }
}

# the middle of a point at the size of its own cell that makes it earliest, within the slew bound
proc fastest_middle {point} {
  set start [$point getMaster]
  set fastest [middle $point]
  foreach size [expr {[is_gate $point] ? $::gate_sizes : $::sizes}] {
    $point swapMaster $size
    if {[load_slew $point] <= $::clock_balance_slew} {
      set fastest [expr {min($fastest, [middle $point])}]
    }
  }
  $point swapMaster $start
  return $fastest
}

set file [open $report_file w]
foreach {level points} $groups {
  # how early each point would be with no pads and its own cell at its fastest size: the pads' delay
  # is the arrival at the point's input less that at the input of its first pad
  set floors {}
  set pad_delays {}
  foreach point $points {
    set pads [pads_of $point]
    set chain 0.0
    if {[llength $pads]} {
      set chain [expr {[pin_arrival [clock_input $point]] - [pin_arrival [clock_input [lindex $pads end]]]}]
      lappend pad_delays [expr {$chain / [llength $pads]}]
    }
    dict set floors $point [expr {[fastest_middle $point] - $chain}]
  }
  set pad_delay [expr {[llength $pad_delays] ? [::tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays] : $clock_pad_delay}]
  set pad_delay [expr {max($pad_delay, 0.1)}]
  set aim [tcl::mathfunc::max {*}[dict values $floors]]
  if {$sizes_only} {
    set aim [median [lmap point $points {middle $point}]]
  }
  # A point late by more than half a pad loses pads; one early by more than a quarter of a pad gains
  # them, since the sizes can then take back the rest. Pads that leave the point further from the aim
  # than it was come off again.
  foreach point $points {
    set mid [middle $point]
    set steps [expr {$mid > $aim ? int(round(($mid - $aim) / $pad_delay))
        : -int(ceil(($aim - $mid) / $pad_delay - 0.25))}]
    if {$sizes_only} {
      if {abs($mid - $aim) <= $clock_balance_tolerance} {
        continue
      }
      set steps 0
    }
    set pads [pads_of $point]
    for {set i 0} {$i < min($steps, [llength $pads])} {incr i} {
      remove_pad [lindex $pads $i]
    }
    set new_pads {}
    for {set i 0} {$i < -$steps} {incr i} {
      lappend new_pads [add_pad $point]
    }
    tune $point $aim [concat [pads_of $point] [list $point]]
    if {[llength $new_pads] && abs([middle $point] - $aim) > abs($mid - $aim)} {
      foreach pad $new_pads {
        remove_pad $pad
        incr removed -1
        incr added -1
      }
      tune $point $aim [concat [pads_of $point] [list $point]]
    }
    lassign [window $point] low high
    puts $file [format "%-5s %-52s aim %6.3f middle %6.3f -> %6.3f (%6.3f to %6.3f) pads %d -> %d" $level \
        [$point getName] $aim $mid [expr {($low + $high) / 2}] $low $high [llength $pads] [llength [pads_of $point]]]
  }
}
close $file

set middles [lmap tap $taps {middle $tap}]
set all_after [concat {*}[lmap tap $taps {window $tap}]]
utl::info FLW 93 [format "%d pads off, %d on, %d resized; taps' middles now %.3f to %.3f ns, clock pins %.3f to %.3f ns" \
    $removed $added $resized [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    [tcl::mathfunc::min {*}$all_after] [tcl::mathfunc::max {*}$all_after]]

place_changed_cells $changed

set nets [existing_nets [dict keys $touched_nets]]
utl::info FLW 94 "[llength $nets] clock nets routed again"
route_nets_again $nets [file rootname $report_file].drc
foreach name $trunk {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach inst [dict keys $changed] {
  if {[string match "clock_pad_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_antennas -report_file [file rootname $report_file].antenna
write_db $::env(BALANCE_OUT)
