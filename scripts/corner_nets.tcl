# The nets that cross a crowded spot of a global routing, traced to the registers at their ends.
#
# CORNER_DB      routed or globally routed database
# CORNER_NETS    file with one net name a line (the nets of the crowded gcell edges)
# CORNER_TRACE   output: a line a net, tab-separated: net, its driver, whether that driver is a
#                repair or clock buffer, the named cells behind it and the named cells ahead of it
# CORNER_FLOPS   output: a line a register: name, x and y in um
#
# The flat netlist keeps the units' names only on registers, macros and the RTL's wrappers (they start
# with u_). A net is traced back through buffers and inverters to the first other cell, and from that
# cell through up to four levels of logic to the named cells that feed it; forward the same way.

source flow/settings.tcl

read_db $::env(CORNER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  regexp {__(buf|inv|clkbuf|clkinv|bufinv|clkdlybuf4s\d+|dlygate\d+sd\d+|dlymetal\d+s\d+s)_\d+$} \
    [[$inst getMaster] getName]
}
proc is_named {inst} {
  string match u_* [$inst getName]
}
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc port_names {net} {
  lmap bterm [$net getBTerms] {string cat port: [$bterm getName]}
}

# first cell behind a net that is not a buffer or inverter, or the port that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} { return [port_names $net] }
    if {![is_buffer $inst]} { return [list $inst] }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set next [net_of $iterm] }
    }
    if {$next eq ""} { return [list $inst] }
    set net $next
  }
  error "net [$net getName]: more than 60 buffers behind it"
}

# cells ahead of a net that are not buffers or inverters, and the ports it reaches
proc sinks_of {net} {
  set found {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach n $front {
      lappend found {*}[port_names $n]
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {![is_buffer $inst]} {
          lappend found $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [net_of $out] ne ""} { lappend next [net_of $out] }
        }
      }
    }
    set front $next
  }
  return $found
}

# named cells within four logic levels of a cell: behind it (in) or ahead of it (out)
proc named_near {cell direction} {
  if {[string match port:* $cell]} { return [list $cell] }
  if {[is_named $cell]} { return [list [$cell getName]] }
  set named {}
  set front [list $cell]
  set seen [dict create [$cell getName] 1]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [net_of $iterm]
        if {$net eq "" || [$net getSigType] ne "SIGNAL"} continue
        set found {}
        if {$direction eq "in" && [$iterm isInputSignal]} {
          set driver [driver_of $net]
          if {$driver eq ""} {
            lappend named {*}[port_names $net]
          } else {
            lappend found $driver
          }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
          lappend named {*}[port_names $net]
          foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} { lappend found [$sink getInst] }
          }
        }
        foreach inst2 $found {
          if {[dict exists $seen [$inst2 getName]]} continue
          dict set seen [$inst2 getName] 1
          if {[is_named $inst2]} { lappend named [$inst2 getName] } else { lappend next $inst2 }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $named]
}

set names [split [string trim [read [set f [open $::env(CORNER_NETS)]]]] "\n"]
close $f
set out [open $::env(CORNER_TRACE) w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the congestion report is not in the database"
  }
  set driver [driver_of $net]
  set repair [expr {$driver ne "" && ([is_buffer $driver] || [string match clkbuf* [$driver getName]])}]
  set behind {}
  foreach cell [source_of $net] {
    lappend behind {*}[named_near $cell in]
  }
  set ahead {}
  foreach cell [sinks_of $net] {
    lappend ahead {*}[named_near $cell out]
  }
  set driver_name [expr {$driver eq "" ? "port" : [$driver getName]}]
  puts $out [join [list $name $driver_name $repair [join [lsort -unique $behind] " "] [join [lsort -unique $ahead] " "]] \t]
}
close $out

set out [open $::env(CORNER_FLOPS) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%.3f\t%.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
puts "traced [llength $names] nets"
