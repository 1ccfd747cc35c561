# Cells of the final layout by the step that added them

source flow/common.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set synth_netlist $netlist
if {[info exists ::env(CHECK_SYNTH)]} {
  set synth_netlist $::env(CHECK_SYNTH)
}
set placed_netlist build/place/mouflon_trk.v
if {[info exists ::env(CHECK_PLACED)]} {
  set placed_netlist $::env(CHECK_PLACED)
}

source scripts/netlist_instances.tcl
set synthesized [netlist_instances $synth_netlist]
set placed [netlist_instances $placed_netlist]

# Causes in the order of the flow: label, step, what the names or masters look like. Repair steps
# number their cells by kind of repair. The placement step's global placement buffers and sizes for
# the limits as it spreads the cells (rebuffer), and its repair_design then cuts long wires
# (max_length) and mends slew and load (load_slew). The same repair_design runs after the tree and
# twice on the global routes, where repair_timing adds setup repeaters and rebuilt logic (rebuffer,
# remap) and hold buffers (hold). Whether a repair cell stood in the placed netlist tells the
# placement's from the later ones.
set causes {
  port      "port buffers"                        "placement, global routing"  "*_port_buffer*"
  scan_en   "planned scan_en tree"                "placement (scan_en)"        "scan_en_tree_*"
  chain     "chain buffers"                       "placement (chains)"         "scan_in_buffer_*, *_scan_buffer"
  spread    "slew and load, while spreading"      "placement (global)"         "rebuffer*, placed"
  length    "wire-length cut"                     "placement, tree, routes"    "max_length*"
  slew      "slew and load at placement"          "placement (repair)"         "load_slew*, placed"
  margin    "slew and load with margins"          "tree, global routes"        "load_slew*, max_cap*, later"
  clock     "clock tree"                          "clock tree"                 "clkbuf_*, clock_*"
  setup     "setup repeaters"                     "tree, global routes"        "rebuffer*, later"
  remap     "setup, rebuilt logic"                "tree, global routes"        "remap*"
  hold      "hold buffers"                        "tree, global routes"        "hold*"
  antenna   "antenna repeaters"                   "global routes, routing"     "antbuf*, antload*"
  diode     "diodes"                              "global routes, routing"     "master diode_2"
  tie       "tie cells"                           "placement (ties)"           "master conb_1, not synthesized"
  fanout    "fanout"                              "none, no repair for it"     "-"
  other     "other"                               "-"                          "any other name"
}

proc cause_of {inst} {
  global synthesized placed diode_cell
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $diode_cell} {
    return diode
  }
  if {[dict exists $synthesized $name]} {
    return synthesized
  }
  if {[string match "*__conb_*" $master]} {
    return tie
  }
  switch -glob -- $name {
    scan_en_tree_* {return scan_en}
    *_port_buffer* {return port}
    scan_in_buffer_* - *_scan_buffer {return chain}
    clkbuf_* - clock_* {return clock}
    max_length* {return length}
    hold* {return hold}
    remap* {return remap}
    antbuf* - antload* {return antenna}
    max_cap* {return margin}
    load_slew* {return [expr {[dict exists $placed $name] ? "slew" : "margin"}]}
    rebuffer* {return [expr {[dict exists $placed $name] ? "spread" : "setup"}]}
  }
  return other
}

# count and area by cause, macros and physical cells aside
set counts {}
set areas {}
foreach {key label step names} [concat {synthesized - - -} $causes] {
  dict set counts $key 0
  dict set areas $key 0.0
}
set others {}
set kept_synthesized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set skip 0
  foreach pattern $physical_cells {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set cause [cause_of $inst]
  dict incr counts $cause
  dict set areas $cause [expr {[dict get $areas $cause] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$cause eq "synthesized"} {
    dict set kept_synthesized [string map {\\ ""} [$inst getName]] 1
  }
  if {$cause eq "other"} {
    lappend others [$inst getName]
  }
}

# synthesized cells that repairs took out (buffers dropped, logic rebuilt)
set synthesized_cells 0
set removed 0
dict for {name master} $synthesized {
  if {[string match "sky130_sram_*" $master]} {
    continue
  }
  incr synthesized_cells
  if {![dict exists $kept_synthesized $name]} {
    incr removed
  }
}

set report stdout
if {[info exists ::env(CHECK_REPORT)]} {
  set report [open $::env(CHECK_REPORT) w]
}
set row "%-34s %-26s %-32s %7s %10s"
puts $report [format $row cause step names cells "area um2"]
puts $report [format $row "synthesis" "synthesis" "in the synthesis netlist" $synthesized_cells ""]
puts $report [format $row "synthesized cells taken out" "placement, repairs" "no longer in the layout" -$removed ""]
set added 0
set added_area 0.0
foreach {key label step names} $causes {
  set count [dict get $counts $key]
  set area [dict get $areas $key]
  incr added $count
  set added_area [expr {$added_area + $area}]
  puts $report [format $row $label $step $names $count [format %.0f $area]]
}
set total [expr {[dict get $counts synthesized] + $added}]
puts $report [format $row "added after synthesis" "" "" $added [format %.0f $added_area]]
puts $report [format $row "layout" "" "" $total [format %.0f [expr {$added_area + [dict get $areas synthesized]}]]]
if {[llength $others]} {
  puts $report "other names: [lrange $others 0 9]"
}
if {$report ne "stdout"} {
  close $report
}
