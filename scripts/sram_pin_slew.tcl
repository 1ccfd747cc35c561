# Slew at the SRAM address and mask pins of the routed layout, at ss on extracted wires

source flow/common.tcl

read_db $::env(CHECK_DESIGN)
read_timing_views
set ::clock_tree_built 1
read_constraints
set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_REPORT).spef
read_spef $::env(CHECK_REPORT).spef

set limit $::env(SRAM_PIN_SLEW)
set kit_limit 0.04
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-44s %8s %8s %8s  %s" pin "slew ns" "driver" "input ns" "driver cell"]
set over 0
set over_kit 0
set worst 0.0
set pins [get_pins -hierarchical {*.u_macro/addr0* *.u_macro/addr1* *.u_macro/wmask0*}]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  set driver_input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  puts $report [format "%-44s %8.3f %8.3f %8.3f  %s" [get_full_name $pin] $slew [get_property $driver slew_max] \
      [get_property $driver_input slew_max] [get_property $cell ref_name]]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $kit_limit} {
    incr over_kit
  }
}
set summary [format "%d pins, worst slew %.3f ns, %d over the flow's %.2f ns, %d over the kit's %.2f ns" \
    [llength $pins] $worst $over $limit $over_kit $kit_limit]
puts $report $summary
close $report
puts $summary

if {$over} {
  error "$over SRAM address and mask pins have more slew than $limit ns"
}
