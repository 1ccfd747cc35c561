# Procedures shared by the layout steps

source flow/settings.tcl

proc read_timing_views {} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}

# Reads the SDC and stops on any constraint that matches nothing or does nothing, and on any endpoint
# or port that the constraints leave untimed.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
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

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
