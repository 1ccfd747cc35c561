# Timing after the routed balance
#
# The balance moves the clock at registers by up to 0.3 ns (balance.tcl), and on revision A it took
# sign-off's hold slack from +0.067 to +0.025 ns, where nothing repaired it. This step times the
# balanced layout on OpenRCX's extraction (BALANCE_SPEF, the kit's slow rules, as the balance reads
# it), in both modes at both corners. Where setup misses the setup margin, runs of buffers on the late
# paths are taken out and the cells of the failing paths are repaired up to it; ends under the hold
# margin are repaired up to that, keeping the setup margin. The clock tree's cells are held. The
# added and resized cells alone move, and only the nets whose pins changed, and those of the resized
# cells, are routed again. The report gives the slack and clk_dsp's clock pin arrivals on the
# extraction before the repairs, and the cells that the repairs changed.

source flow/common.tcl
source flow/eco_steps.tcl

open_balance_layout
set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(BALANCE_REPORT)

proc worst {side scenes} {
  tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]
}
proc slack_line {} {
  join [lmap scene {slow fast shift_slow shift_fast} {
    format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }] ", "
}

set before [slack_line]
utl::info FLW 95 "on the extraction before the repairs: $before"

# clk_dsp's clock pins at the slow corner as the balance's last round left them, derate included
set arrivals [lmap pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
  get_property $pin arrival_max_rise
}]
set clock_pins [format "clk_dsp clock pins at ss: %d, %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
utl::info FLW 99 $clock_pins

set masters [cell_masters]
set pins_before [net_pins]

# Sign-off holds every register's clock pin to 150 ps of slew at tt. On revision B a clk_sys leaf
# buffer, a clkbuf_4 with 8 registers, gave 151.5 ps there and 0.243 ns at ss, a ratio of 1.6; the
# slowest pin of revision A had 120.6 ps at tt and 0.187 ns at ss. A clock buffer whose registers see
# more than clock_pin_slew at ss here takes the next size up of the balance's clock buffers until they
# don't. The SRAMs' clock pins are left out: sign-off's limit is on registers, and the buffers beside
# the SRAMs are held where the tree step put them.
proc clock_pin_slew_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_pin_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver ne ""} {
      dict set drivers [$driver getInst] 1
    }
  }
  dict keys $drivers
}
set ladder [lreverse $clock_balance_sizes]
set upsized 0
for {set step 0} {$step < [llength $ladder]} {incr step} {
  set drivers [clock_pin_slew_drivers]
  set grown 0
  foreach inst $drivers {
    set index [lsearch $ladder [[$inst getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
      incr grown
    }
  }
  incr upsized $grown
  if {!$grown} break
}
set left [llength [clock_pin_slew_drivers]]
utl::info FLW 100 "$upsized clock buffer sizes up for register clock pins over $clock_pin_slew ns of slew at ss, $left drivers over it still"
if {$left} {
  utl::warn FLW 101 "$left clock drivers at their largest size leave register clock pins over $clock_pin_slew ns of slew at ss"
}

# The clock trees' cells, those that drive a clock net, are held as the tree step and the balance
# left them.
set held_clock [hold_cells {}]
utl::info FLW 97 "[llength $held_clock] clock tree cells held besides those held already"

# Repairs on the global routes left runs of buffers 100 to 250 um apart on some long nets, each
# taking 0.2 to 0.3 ns at ss, and the setup repair takes them out only one at a time, which never
# pays. So the inner buffers of each run of three or more that drive one load each (antenna diodes
# aside) are taken out together before the repair, which then sizes and buffers the joined nets. The
# runs are taken from paths up to a tenth of a nanosecond over the margin, since this step's new
# routes took up to 0.06 ns from such paths on revision B.
proc load_count {net} {
  set diode [[ord::get_db] findMaster $::diode_cell]
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} continue
    set iterm
  }]
}
proc late_buffer_chains {slack} {
  set chains {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $slack -sort_by_slack] {
    set runs {}
    set run {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[regexp {__(clk)?buf_\d+$} [get_property $inst ref_name]] && ![[sta::sta_to_db_inst $inst] isDoNotTouch]
          && [$net getSigType] eq "SIGNAL" && [load_count $net] == 1} {
        lappend run $inst
        continue
      }
      lappend runs $run
      set run {}
    }
    lappend runs $run
    foreach run $runs {
      if {[llength $run] >= 3} {
        foreach buffer [lrange $run 1 end-1] {
          dict set chains [get_full_name $buffer] 1
        }
      }
    }
  }
  dict keys $chains
}

if {[worst -max {slow shift_slow}] < $setup_margin} {
  set chains [late_buffer_chains [expr {$setup_margin + 0.1}]]
  utl::info FLW 102 "[llength $chains] buffers taken out of runs on paths near or under the setup margin"
  if {[llength $chains]} {
    remove_buffers [get_cells $chains]
  }
  repair_setup_failing_paths $setup_margin
}
if {[worst -min {slow fast shift_slow shift_fast}] < $hold_margin} {
  repair_hold_to_margin $hold_margin $setup_margin
}
foreach inst $held_clock {
  $inst setDoNotTouch 0
}

# the cells that the repairs added or resized, and the nets to route again
set changed [changed_cells $masters]
set touched_nets [changed_nets $changed $pins_before]
set removed [llength [lmap name [dict keys $masters] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
utl::info FLW 96 "[dict size $changed] cells added or resized, $removed removed, [llength $touched_nets] nets to route again"

if {[llength $touched_nets]} {
  place_and_route_changes $changed $touched_nets [file rootname $report_file]
}

set file [open $report_file w]
puts $file "on the extraction before the repairs: $before"
puts $file $clock_pins
puts $file "[dict size $changed] cells added or resized, $removed removed, [llength $touched_nets] nets routed again"
foreach inst [dict keys $changed] {
  puts $file [format "  %-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $file
write_db $::env(BALANCE_OUT)
