# scan_en tree, planned from the places of its loads
#
# The timing holds scan_en constant in both modes, so no repair prices its buffers against delay; left
# to the repair, its 9,900 loads took about 1,000 small repeaters. Here the loads are split in halves
# across the longer side of their box until each group is small and close enough for one buffer, and
# the buffers are grouped the same way, level by level, up to the port's buffer. The repair after
# placement then cuts the long wires between levels and mends any limit that a group still breaks.

source flow/common.tcl

# groups of {x y object} by halves of the longer side, each of at most $count members within a box
# whose half perimeter is at most $span um
proc split_groups {members count span} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $count && $width + $height <= $span} {
    return [list $members]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
      [split_groups [lrange $sorted $half end] $count $span]
}

# a buffer at the centre of a group, driving the group's members from a net of its own
proc group_buffer {group master name} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach member $group {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach member $group {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  list [microns [dbu $x]] [microns [dbu $y]] [$buffer findITerm A]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}

set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_driver [[[lindex [$port_net getITerms] 0] getInst] findITerm X]
set root_net [$port_driver getNet]
# Placement has already buffered the net as it spread the cells, with buffers and inverters: those
# repeaters go, and their loads come back to the port buffer's net. The few loads that placement's
# repair made read scan_en inverted get inverters of their own, grouped as the buffers are.
set pending [list $root_net 0]
set repeaters {}
set members {}
set inverted_members {}
while {[llength $pending]} {
  lassign [lrange $pending end-1 end] net inverted
  set pending [lrange $pending 0 end-2]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(rebuffer|load_slew|max_length)} [$load getName]] && [regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
      lappend repeaters $load
      foreach out [$load getITerms] {
        if {[$out isOutputSignal]} {
          lappend pending [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
        }
      }
      continue
    }
    lappend [expr {$inverted ? "inverted_members" : "members"}] $iterm
  }
}
foreach repeater $repeaters {
  foreach out [$repeater getITerms] {
    if {[$out isOutputSignal]} {
      set net [$out getNet]
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
}
set members [lmap iterm $members {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
  iterm_place $iterm
}]
set inverted_members [lmap iterm $inverted_members {
  $iterm disconnect
  iterm_place $iterm
}]
set index 0
foreach group [expr {[llength $inverted_members] ? [split_groups $inverted_members $scan_tree_leaf_loads $scan_tree_leaf_span] : {}}] {
  lappend members [group_buffer $group $scan_tree_inverter scan_en_tree_inverter_$index]
  [lindex $members end 2] connect $root_net
  incr index
}
set loads [expr {[llength $members] - $index + [llength $inverted_members]}]
set level 0
set counts {}
while {[llength $members] > $scan_tree_fanout} {
  set count [expr {$level == 0 ? $scan_tree_leaf_loads : $scan_tree_fanout}]
  set span [expr {$level == 0 ? $scan_tree_leaf_span : $scan_tree_span * $level}]
  set groups [split_groups $members $count $span]
  set members {}
  set index 0
  foreach group $groups {
    set master [lindex $scan_tree_buffers [expr {$level == 0 ? 0 : 1}]]
    lappend members [group_buffer $group $master scan_en_tree_${level}_$index]
    incr index
  }
  lappend counts [llength $groups]
  incr level
}
foreach member $members {
  set iterm [lindex $member 2]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $root_net
  }
}
utl::info FLW 90 "scan_en tree: [llength $repeaters] repeaters of placement taken out, $loads loads ([llength $inverted_members] inverted), buffers by level [join $counts {, }]"
