# Slew on the routed layout, sized on the extraction
#
# Sign-off holds every signal pin to 0.75 ns of slew at ss on OpenRCX's extraction. The repairs before
# routing judge slew on the global routes, and the repairs on the routed layout (balance_hold.tcl) add
# and swap cells whose new wires they do not see. On revision B's layout of the mended netlist that
# left 11 pins over the limit at sign-off, up to 0.936 ns: two-pin nets of about 200 um behind a buf_1
# or a clkbuf_1, one of them a buffer that the setup repair after the balance added and one that the
# hold repair swapped from a buf_1, a scan enable net behind a clkbuf_1, and a net routed over about
# 900 um for a span of 350 um behind a clkbuf_4.
#
# This step times the layout on that extraction (BALANCE_SPEF, the kit's slow rules with the cut
# resistances, as the balance reads it), in both modes at both corners; scan_en and scan_mode are
# free while slew is measured, so that their nets show it. The driver of every signal net with a pin
# over routed_slew_limit at ss takes the next size up of its own kind, one size a round, until no pin
# is over it or the driver has no larger size. A clock net's drivers are left to the balance and are
# only reported. Where hold then falls under the hold margin, and under what it was before, the hold
# repair runs with the sized cells and the clock tree held. Only the changed cells move, and only
# their nets are routed again. The new routes can be longer than the old, round the notch's corner
# on revision B (one net that sizing had brought to 0.70 ns came to 1.20 ns), so the step runs three
# times, each on the extraction of the last one's routes: on revision B 49, 27 and 11 pins were over
# the step's limit, and none over sign-off's after the third. Routing the changed nets ahead of the
# others instead pushed their neighbours round the corner, up to 1.74 ns. On a layout with no pin over
# the limit the step changes nothing.

source flow/common.tcl
source flow/eco_steps.tcl

open_balance_layout
set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(BALANCE_REPORT)

# the constraints' slew limit, the part of it that this step keeps in hand for the new routes of the
# nets that it changes, and the rounds of sizes
set slew_limit 0.75
set routed_slew_limit [expr {$slew_limit - 0.05}]
set routed_slew_rounds 4
set split_buffer sky130_fd_sc_hd__buf_8
set split_reach 50.0

# scan_en and scan_mode are constants in each mode (0 in func, 1 in shift, as the modes' constraints
# set them), so the timer shows no slew on their nets. They are lifted while slew is measured.
set scan_cases {func 0 shift 1}
proc scan_ports_free {free} {
  dict for {mode value} $::scan_cases {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    } else {
      set_case_analysis $value [get_ports {scan_en scan_mode}]
    }
  }
  set_mode func
}

proc worst {side scenes} {
  tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]
}
set slow_scenes {slow shift_slow}
set all_scenes {slow fast shift_slow shift_fast}

# The pins over the limit at ss, from the timer's report of slew limits with the limit set to it: a
# list of pin and slew. The SRAMs' pins, which the SDC holds to their own limit, are left out.
proc pins_over {limit report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\w+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name pin slew]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "the slew report names $name, which the layout does not have"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set pins [$inst findITerm $pin] $slew
  }
  close $file
  return $pins
}

# The next size up of a master: the kit's cell of the same kind with the next larger drive, or "".
proc next_size {master} {
  if {![regexp {^(.+)_(\d+)$} [$master getName] -> kind drive]} {
    return ""
  }
  set best ""
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.+)_(\d+)$} [$candidate getName] -> other size] || $other ne $kind || $size <= $drive} {
        continue
      }
      if {[llength [lmap pattern $::dont_use_cells {
        if {![string match $pattern [$candidate getName]]} continue
        set pattern
      }]]} {
        continue
      }
      if {$best eq "" || $size < $best_size} {
        set best $candidate
        set best_size $size
      }
    }
  }
  return $best
}
set dont_use_cells $::env(DONT_USE_CELLS)

set hold_before [worst -min $all_scenes]
set setup_before [worst -max $slow_scenes]
utl::info FLW 110 [format "on the extraction: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

set masters [cell_masters]
set pins_before [net_pins]
scan_ports_free 1
set sized {}
set clock_nets {}
for {set round 1} {$round <= $routed_slew_rounds} {incr round} {
  set over [pins_over $routed_slew_limit [file rootname $report_file]_$round.slew]
  set drivers {}
  dict for {iterm slew} $over {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $slew
      continue
    }
    dict set drivers [$driver getInst] 1
  }
  set grown 0
  foreach inst [dict keys $drivers] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set larger [next_size [$inst getMaster]]
    if {$larger eq ""} continue
    if {![$inst swapMaster $larger]} {
      error "[$inst getName] does not take [$larger getName]"
    }
    dict set sized $inst 1
    incr grown
  }
  utl::info FLW 111 "round $round: [dict size $over] pins over $routed_slew_limit ns at ss, $grown drivers sized up"
  if {!$grown} break
}
set left 0
set splits {}
dict for {iterm slew} [pins_over $routed_slew_limit [file rootname $report_file]_left.slew] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    continue
  }
  incr left
  if {$net eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || ([next_size [[$driver getInst] getMaster]] ne "" && ![[$driver getInst] isDoNotTouch])} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  if {abs($lx - $dx) + abs($ly - $dy) > [dbu $split_reach]} {
    dict lappend splits [$net getName] $iterm
  }
}

# A driver at its largest size (a scan flop's sdfxtp_4 on revision B, whose far load across the
# notch's corner stood at 0.753 ns at sign-off) keeps its near loads, and its loads over the limit
# beyond split_reach get a buffer of their own beside it, which drives the long wire alone.
dict for {name loads} $splits {
  set driver [driver_iterm [[lindex $loads 0] getNet]]
  lassign [$driver getAvgXY] found dx dy
  insert_buffer -buffer_cell $split_buffer -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
      -location [list [microns $dx] [microns $dy]] -buffer_name slew_split -net_name slew_split
}
utl::info FLW 116 "[dict size $splits] nets whose driver has no larger size split by a buffer beside it"
scan_ports_free 0
set_max_transition $slew_limit [current_design]
if {[dict size $clock_nets]} {
  utl::warn FLW 112 "clock nets over $routed_slew_limit ns at ss, left to the balance: $clock_nets"
}
if {$left} {
  utl::warn FLW 113 "$left signal pins stay over $routed_slew_limit ns of slew at ss on the extraction"
}

# Larger drivers are faster: hold is repaired where they took it under the margin, with the sized
# cells and the clock tree's cells held.
set hold_sized [worst -min $all_scenes]
if {[dict size $sized] && $hold_sized < min($hold_before, $hold_margin)} {
  set held [hold_cells $sized]
  repair_hold_to_margin $hold_margin $setup_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
set after [format "setup %.3f ns, hold %.3f ns (%.3f after the sizes)" \
    [worst -max $slow_scenes] [worst -min $all_scenes] $hold_sized]
utl::info FLW 114 "on the extraction after the step: $after"

set changed [changed_cells $masters]
set touched_nets [changed_nets $changed $pins_before]
utl::info FLW 115 "[dict size $changed] cells added or resized, [llength $touched_nets] nets to route again"
if {[llength $touched_nets]} {
  place_and_route_changes $changed $touched_nets [file rootname $report_file] 0
}

set file [open $report_file w]
puts $file [format "on the extraction before the step: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
puts $file "on the extraction after the step: $after"
puts $file "$left signal pins over $routed_slew_limit ns at ss after sizing; clock nets over it, left to the balance: [dict size $clock_nets]"
puts $file "[dict size $changed] cells added or resized, [llength $touched_nets] nets routed again"
foreach inst [dict keys $changed] {
  puts $file [format "  %-60s %s -> %s" [$inst getName] \
      [expr {[dict exists $masters [$inst getName]] ? [dict get $masters [$inst getName]] : "new"}] [[$inst getMaster] getName]]
}
close $file
write_db $::env(BALANCE_OUT)
