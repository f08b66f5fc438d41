# Detailed route

set build $::env(BUILD_DIR)
set design $::env(DESIGN)

# Refuse a global route with overflow
set congestion $build/8_global_route_congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "detail_route: $congestion holds overflow, route it clean first"
}

read_db $build/8_global_route.odb
if {![grt::have_routes]} {
  read_guides $build/8_global_route.guide
}

# Refuse a wire rule of an even multiple of the minimum width on M4 to M7
# The deck's M4.W.3 to M7.W.3 forbid a short edge of such a length across a
# wire, which the router's own rules don't hold: partition-12's double-width
# M6 clock wires left two M6.W.3 markers in every partition instance.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach rule [$block getNonDefaultRules] {
  foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set ratio [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    if {abs($ratio - round($ratio)) < 1e-6 && round($ratio) % 2 == 0} {
      error "detail_route: rule [$rule getName] gives $name [expr {round($ratio)}] times its minimum width"
    }
  }
}

# Route on M2 to the top layer
# ASAP7 has no antenna rules, so there is no diode repair.
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top
set drc_report $build/9_detail_route_drc.rpt
set start [clock milliseconds]
detailed_route \
  -output_drc $drc_report \
  -output_maze $build/9_detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
puts "Detailed route: routed in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Count the violations left
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "detail_route: $drc_report holds text but no violation read"
}
puts "Detailed route: $violations violations"
report_design_area

write_db $build/9_detail_route.odb
