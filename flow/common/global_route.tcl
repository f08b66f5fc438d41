# Global route and repair on its parasitics

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/7_cts.odb
source flow/common/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Route signals on M2 to the top layer and clocks from M4
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

# Derate the lower layers
# M2 loses most to the cell pins and the rails, M3 to the pin escapes, and
# the upper layers keep most of their tracks for the crossbar.
set adjustments [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : "M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15"}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global route: layer adjustments $adjustments"

# Route, keeping a congested result for the report
# Overflow left after the router's iterations is written as markers, and the
# detailed route refuses to start while the file holds any.
set congestion $build/8_global_route_congestion.rpt
file delete -force $congestion
pin_access
set start [clock milliseconds]
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
puts "Global route: routed in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Count the overflow markers
proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "global_route: $file holds text but no marker read"
  }
  return $count
}
set overflow [overflow_markers $congestion]
puts "Global route: $overflow overflow markers"

# Repair on global-route parasitics
# Only a route without overflow is repaired. Each repair is followed by
# legalization and an incremental route of the nets it touched. The margins
# cover what extraction after the detailed route read worse on the first
# routed partitions: 17 ps of setup, and slews up to 1.65 times the
# estimate (387 ps against 234) on the egress queue's 150 um data inputs,
# which the wire length limit now buffers.
if {$overflow == 0 && ![info exists ::env(SKIP_GRT_REPAIR)]} {
  estimate_parasitics -global_routing
  puts "Global route: before repair"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  set start [clock milliseconds]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 100
  repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 5
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  puts "Global route: repaired in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
  set overflow [overflow_markers $congestion]
  puts "Global route: $overflow overflow markers after repair"
  check_placement -verbose
}

estimate_parasitics -global_routing
puts "Global route: final"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_guides $build/8_global_route.guide
write_db $build/8_global_route.odb
