# Procedures shared by the layout steps

source flow/settings.tcl
source tools/layout.tcl

proc read_timing_views {} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}

# The slow and fast corners from the tree on. The SRAMs have a typical view only, which serves both.
proc read_corner_views {} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach corner {slow fast} {
    foreach lib $::env(SRAM_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads the SDC and stops on any constraint that matches nothing or does nothing, and on any endpoint
# or port that the constraints leave untimed. With a mode, the constraints are read for that mode.
proc read_constraints {{mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $::env(SDC_FILE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  set messages [utl::teeStringEnd]
  # The first named mode takes the place of the one read without a name, as it should (STA-3451), and
  # a mode with two scenes is told that commands without one take the first (STA-1556).
  set unmatched [regexp -all -inline -line {^\[WARNING STA-(?!3451\]|1556\])\d+\].*$} $messages]
  if {[llength $unmatched]} {
    error "the constraints name objects that do not exist or do nothing:\n[join $unmatched \n]"
  }

  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set findings {}
  foreach line [split $messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
      lappend findings $finding {}
    } elseif {[llength $findings] && [regexp {^\s+(\S+)} $line -> name]} {
      lset findings end [concat [lindex $findings end] $name]
    }
  }
  foreach {finding names} $findings {
    if {[string match "*missing set_input_delay*" $finding]} {
      set names [lmap name $names {
        if {$name in $::asynchronous_inputs} continue
        set name
      }]
      if {![llength $names]} {
        continue
      }
    }
    error "the constraints leave the design partly untimed: $finding [lrange $names 0 9]"
  }
}

# Both modes from the tree on: func at the slow and fast corners, which keep their names, and shift at
# both as well, so that repairs see the shift paths too. scan_en is a case in each mode, so the chains
# get their hold repair only here.
proc read_modes {} {
  read_constraints func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB) $::env(SRAM_LIBS)]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB) $::env(SRAM_LIBS)]
  read_constraints shift
  set_mode func
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Every supply pin of every instance must sit on the supply net of its kind.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
}

# Scan twin of a flip-flop master, or an empty string for other cells.
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} $master_name -> enable rest]} {
    return ""
  }
  return "sky130_fd_sc_hd__s${enable}${rest}"
}

# the upper median of a list of numbers
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Worst and total slack of setup and hold at each corner, then the worst paths, into one report.
proc report_timing_figures {report} {
  set out [open $report w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check side} {setup -max hold -min} {
      puts $out [format "%-10s %-5s worst %8.3f total %10.3f" $scene $check \
          [worst_slack $side -scene $scene] [total_negative_slack $side -scene $scene]]
    }
  }
  close $out
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count 3 -sort_by_slack >> $report
  report_checks -path_delay min -group_path_count 1 -sort_by_slack >> $report
}

# Netlist tracing for the scan chains and their check
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates, or an empty string.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*__sdlclkp*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Placement puts buffers and inverter pairs on data nets, and the searches look through them.
proc is_repeater {inst} {
  regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}

# The cell behind a net, or an empty string for a port or a tie.
proc source_inst {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Every signal port meets a buffer of its own, which sign-off asks for: an input drives only a buffer,
# an output only a buffer drives. Repairs can put logic straight onto a port again, so this runs
# after the last repair ahead of routing.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_pins} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [regexp {__(clk)?buf_} [$first getName]]} {
      continue
    }
    set name [regsub -all {\W} [$bterm getName] _]
    set suffix ""
    while {[$block findInst "${name}_port_buffer$suffix"] ne "NULL" || [$block findNet "${name}_inner$suffix"] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer$suffix"]
    set inner [odb::dbNet_create $block "${name}_inner$suffix"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 60 "$added ports got a buffer of their own"
}
