# Power of the clock by part, and the register banks that load under one enable, on a final layout
#
# Two passes: POWER_PASS=clock_pins writes each register's clock pin power to CLOCK_PINS_TSV, and
# POWER_PASS=report reads it and writes the report.
# CHECK_DESIGN is a final layout's DEF, POWER_SPEF its extraction at tt and POWER_ACTIVITY the workload's
# activity on that layout's netlist, as the sign-off run of the layout wrote them (sign-off's report,
# section power). CHECK_REPORT is the report. Power is the timer's, at tt with the extraction, from the
# activity of every pin, the way the sign-off's power figure is taken.
#
# Parts of the clock:
# - trunk: the clk_dsp trunk of the layout (its buffers, taps, pads and SRAM clock buffers);
# - tree: every other cell whose output carries a clock, but the clock gates;
# - gates: the clock gates;
# - register clock pins: the part of each register's internal power that is left once every pin of
#   the register but its clock pin stands still.
# Each cell's figure holds the switching of the net that it drives.
#
# A bank is the set of registers whose data input comes from a two-input multiplexer that feeds the
# register's own output back, under one select net with one polarity: the registers that load under
# one enable. Its load rate is the fraction of workload time in which the select picks the new data.
# The hold logic of a bank is its multiplexers. Its share of the tree is, for each of its registers,
# the switching of the leaf net that clocks it, divided by the sinks of that net.

read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DESIGN)
read_sdc $::env(SDC_FILE)
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
namespace eval ::so {}

# In the pass of the clock pins, each register's other pins stand still as the activity is set. The
# timer's activity is set once, before any power is asked for, since a change after that is slow.
if {$::env(POWER_PASS) eq "clock_pins"} {
  set ::still {}
  foreach inst [all_registers -cells] {
    dict set ::still [get_full_name $inst] 1
  }
  rename ::sta::set_power_pin_activity ::sta::real_power_pin_activity
  proc ::sta::set_power_pin_activity {pin density duty} {
    if {[dict exists $::still [get_full_name [$pin instance]]] \
        && [get_property $pin lib_pin_name] ni {CLK CLK_N}} {
      set density 0
    }
    ::sta::real_power_pin_activity $pin $density $duty
  }
}
source $::env(POWER_ACTIVITY)
if {$::env(POWER_PASS) eq "clock_pins"} {
  set out [open $::env(CLOCK_PINS_TSV) w]
  foreach inst [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    puts $out "[string map {\\ {}} [get_full_name $inst]]\t[expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 0] * 1e6}]"
  }
  close $out
  exit
}

proc mark {what} {
  puts stderr "[clock format [clock seconds] -format %T] $what"
}
mark "read"
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out [open $::env(CHECK_REPORT) w]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
# internal, switching, leakage and total power of an instance, in uW
proc power_of {inst} {
  lmap value [sta::instance_power $inst $::scene] {expr {$value * 1e6}}
}
proc activity_of {pin} {
  lassign [get_property $pin activity] density duty origin
  list $density $duty
}

# every instance and its power
set total 0.0
set power {}
foreach inst [sta::network_leaf_instances] {
  set figures [power_of $inst]
  dict set power [plain $inst] $figures
  set total [expr {$total + [lindex $figures 3]}]
}

mark "instance power"
# clock parts
# registers, without the SRAMs
set registers {}
foreach inst [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set registers [plain $inst] $inst
  }
}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [plain [$pin instance]] [get_property [$pin instance] ref_name]
  }
}
set parts {trunk 0.0 tree 0.0 gates 0.0 registers 0.0}
set counts {trunk 0 tree 0 gates 0 registers 0}
dict for {name master} $clock_cells {
  if {[dict exists $registers $name]} {
    continue
  }
  if {[string match "*sdlclkp*" $master]} {
    set part gates
  } elseif {[regexp {^clock_(trunk|tap|pad|sram)_} $name]} {
    set part trunk
  } else {
    set part tree
  }
  dict set parts $part [expr {[dict get $parts $part] + [lindex [dict get $power $name] 3]}]
  dict incr counts $part
}

mark "clock parts"
# register clock pins: the register's internal power with its other pins still, from the first pass
set register_total 0.0
dict for {name inst} $registers {
  set register_total [expr {$register_total + [lindex [dict get $power $name] 3]}]
}
set register_clock {}
set in [open $::env(CLOCK_PINS_TSV)]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name value
  dict set register_clock $name $value
  dict set parts registers [expr {[dict get $parts registers] + $value}]
  dict incr counts registers
}
close $in
if {[dict size $register_clock] != [dict size $registers]} {
  error "the pass of the clock pins gave [dict size $register_clock] registers, not [dict size $registers]"
}
mark "register clock pins"
puts $out "Power at tt on the workload: [format %.2f [expr {$total / 1000}]] mW in [dict size $power] instances"
puts $out ""
puts $out "Clock power by part"
puts $out [format "%-22s %7s %10s" part cells mW]
set clock_sum 0.0
foreach part {trunk tree gates registers} label {"trunk" "tree buffers" "clock gates" "register clock pins"} {
  puts $out [format "%-22s %7d %10.2f" $label [dict get $counts $part] [expr {[dict get $parts $part] / 1000}]]
  set clock_sum [expr {$clock_sum + [dict get $parts $part]}]
}
puts $out [format "%-22s %7s %10.2f" "sum" "" [expr {$clock_sum / 1000}]]
puts $out [format "%-22s %7s %10.2f" "registers, all" "" [expr {$register_total / 1000}]]
puts $out ""

# the clock gates' open fraction: the gated clock's transitions over those of the clock
puts $out "Clock gates"
puts $out [format "%-34s %8s %10s" gate open uW]
dict for {name master} $clock_cells {
  if {![string match "*sdlclkp*" $master]} {
    continue
  }
  set inst [get_cells $name]
  lassign [activity_of [get_pins $name/CLK]] clock_density
  lassign [activity_of [get_pins $name/GCLK]] gated_density
  puts $out [format "%-34s %8.3f %10.1f" $name [expr {$gated_density / $clock_density}] [lindex [dict get $power $name] 3]]
}
puts $out ""

# leaf nets: the switching of the net that clocks each register, over that net's sinks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set leaf_share {}
set register_leaf {}
dict for {name inst} $registers {
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {CLK CLK_N}} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set driver_name [string map {\\ {}} [[$driver getInst] getName]]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  dict set leaf_share $name [expr {[lindex [dict get $power $driver_name] 1] / $sinks}]
  dict set register_leaf $name $driver_name
}

# banks: the hold multiplexer ahead of each register, traced through buffers
proc through_buffers {net} {
  for {set i 0} {$i < 8} {incr i} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
mark "leaf nets"
set banks {}
set held 0
dict for {name inst} $registers {
  set dbinst [sta::sta_to_db_inst $inst]
  set d [$dbinst findITerm D]
  set q [$dbinst findITerm Q]
  if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  # A register with an enable pin holds its value inside the cell. Its hold logic is then counted as
  # the register's power beyond its clock pin, which also holds the switching of its output.
  if {[$dbinst findITerm DE] ne "NULL"} {
    set polarity 1
    set select_iterm [$dbinst findITerm DE]
    set select_pin [get_pins -of_objects $inst -filter "lib_pin_name == DE"]
    set mux ""
  } else {
    set driver [driver_of [through_buffers [$d getNet]]]
    if {$driver eq "" || ![string match "*__mux2_*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set mux [$driver getInst]
    set q_net [$q getNet]
    set a0 [through_buffers [[$mux findITerm A0] getNet]]
    set a1 [through_buffers [[$mux findITerm A1] getNet]]
    if {$a0 eq $q_net} {
      set polarity 1
    } elseif {$a1 eq $q_net} {
      set polarity 0
    } else {
      continue
    }
    set select_iterm [$mux findITerm S]
    set select_pin [get_pins -of_objects [get_cells [$mux getName]] -filter "lib_pin_name == S"]
    set mux [string map {\\ {}} [$mux getName]]
  }
  set select [$select_iterm getNet]
  if {$select eq "NULL"} {
    continue
  }
  # one enable that repair buffers split into several nets is one bank
  set select [through_buffers $select]
  set key "[$select getName] $polarity"
  lassign [activity_of $select_pin] density duty
  set rate [expr {$polarity ? $duty : 1 - $duty}]
  incr held
  dict lappend banks $key [list $name $mux $rate]
}

# gate power from the existing gates: internal power against the open fraction, fitted as a line
set fit_points {}
dict for {name master} $clock_cells {
  if {[string match "*sdlclkp*" $master]} {
    lassign [activity_of [get_pins $name/CLK]] clock_density
    lassign [activity_of [get_pins $name/GCLK]] gated_density
    lappend fit_points [expr {$gated_density / $clock_density}] [lindex [dict get $power $name] 0]
  }
}
set n [expr {[llength $fit_points] / 2}]
set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
foreach {x y} $fit_points {
  set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
}
set denominator [expr {$n * $sxx - $sx * $sx}]
if {abs($denominator) > 1e-9} {
  set gate_slope [expr {($n * $sxy - $sx * $sy) / $denominator}]
  set gate_base [expr {($sy - $gate_slope * $sx) / $n}]
} else {
  set gate_slope 0.0
  set gate_base [expr {$sy / $n}]
}
# the gate's clock pin on the leaf net that it joins: one sink's share, as a register's
set mean_leaf [expr {[tcl::mathfunc::max 1 [dict size $leaf_share]] > 0 ? \
    [::tcl::mathop::+ 0.0 {*}[dict values $leaf_share]] / [dict size $leaf_share] : 0.0}]

proc bank_label {names} {
  set bases {}
  foreach name $names {
    regsub {(\[\d+\])*(\$_.*)?$} $name "" base
    regsub {\[\d+\]$} $base "" base
    if {$base ni $bases} {
      lappend bases $base
    }
  }
  set label [lindex $bases 0]
  if {[llength $bases] > 1} {
    append label " +[expr {[llength $bases] - 1}]"
  }
  return $label
}

set rows {}
set members_out {}
dict for {key members} $banks {
  set names [lmap member $members {lindex $member 0}]
  set width [llength $members]
  set rate [lindex $members 0 2]
  set clock_pins 0.0
  set leaf 0.0
  set hold 0.0
  set hold_mux 0.0
  set sx 0.0; set sy 0.0
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach member $members {
    lassign $member name mux
    set clock_pins [expr {$clock_pins + [dict get $register_clock $name]}]
    if {[dict exists $leaf_share $name]} {
      set leaf [expr {$leaf + [dict get $leaf_share $name]}]
    }
    if {$mux ne ""} {
      set hold [expr {$hold + [lindex [dict get $power $mux] 3]}]
      set hold_mux [expr {$hold_mux + [lindex [dict get $power $mux] 3]}]
    } else {
      set hold [expr {$hold + [lindex [dict get $power $name] 3] - [dict get $register_clock $name]}]
    }
    set box [[sta::sta_to_db_inst [dict get $registers $name]] getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  set gate [expr {$gate_base + $gate_slope * $rate + $mean_leaf}]
  # Only a separate multiplexer goes with the gate; an enable register's own data power stays.
  set saving [expr {($clock_pins + $leaf) * (1 - $rate) + $hold_mux - $gate}]
  foreach name $names {
    lappend members_out [list $name $width $rate $saving]
  }
  lappend rows [list [bank_label $names] $width $rate $clock_pins $hold $leaf $gate $saving \
      [format "%.0f,%.0f" [expr {$sx / $width}] [expr {$sy / $width}]] [format "%.0fx%.0f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]
}
set rows [lsort -real -decreasing -index 7 $rows]

puts $out "Registers: [dict size $registers], of them [format %d $held] behind a hold multiplexer in [dict size $banks] banks"
puts $out [format "A gate adds %.2f + %.2f x open fraction uW of its own (fit over %d gates), and %.2f uW on the leaf net" \
    $gate_base $gate_slope $n $mean_leaf]
puts $out ""
puts $out "Banks by predicted saving (uW): width, load rate, clock pins, hold logic, tree share, gate, saving, centre, extent (um)"
puts $out [format "%-58s %5s %6s %8s %8s %8s %7s %8s %11s %9s" bank width load clk_pins hold tree gate saving centre extent]
set paying 0
set paying_bits 0
set predicted 0.0
foreach row $rows {
  lassign $row label width rate clock_pins hold leaf gate saving centre extent
  puts $out [format "%-58s %5d %6.3f %8.1f %8.1f %8.1f %7.1f %8.1f %11s %9s" [string range $label end-57 end] \
      $width $rate $clock_pins $hold $leaf $gate $saving $centre $extent]
  if {$saving > 0} {
    incr paying
    incr paying_bits $width
    set predicted [expr {$predicted + $saving}]
  }
}
puts $out ""
puts $out [format "Banks that pay: %d, with %d registers; predicted saving %.2f mW" $paying $paying_bits [expr {$predicted / 1000}]]

# the width below which a gate does not pay, at each load rate
puts $out ""
set per_bit_clock [expr {([dict get $parts registers]) / [dict size $registers]}]
set per_bit_hold 0.0
set muxes 0
dict for {key members} $banks {
  foreach member $members {
    if {[lindex $member 1] ne ""} {
      set per_bit_hold [expr {$per_bit_hold + [lindex [dict get $power [lindex $member 1]] 3]}]
    }
    incr muxes
  }
}
set per_bit_hold [expr {$muxes ? $per_bit_hold / $muxes : 0.0}]
puts $out [format "Mean per banked register: clock pin %.2f uW, tree share %.2f uW, separate hold multiplexer %.2f uW" \
    $per_bit_clock $mean_leaf $per_bit_hold]
puts $out "Least width at which a gate pays, by load rate (mean figures):"
foreach rate {0.05 0.25 0.5 0.75 0.9 1.0} {
  set gate [expr {$gate_base + $gate_slope * $rate + $mean_leaf}]
  set per_bit [expr {($per_bit_clock + $mean_leaf) * (1 - $rate) + $per_bit_hold}]
  puts $out [format "  load %.2f: %s" $rate [expr {$per_bit > 0 ? int(ceil($gate / $per_bit)) : "never"}]]
}
close $out

# each banked register with its bank's width, load rate and predicted saving, for a later layout's
# prediction over the banks that it gates
set table [open $::env(CHECK_REPORT).banks.tsv w]
puts $table "register\tbank_width\tload_rate\tbank_saving_uw"
foreach member $members_out {
  puts $table [join $member \t]
}
close $table
