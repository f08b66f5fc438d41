# Detailed route

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "8_global_route"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "9_detail_route"}]

# Refuse a global route with overflow
set congestion $build/${stage_in}_congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "detail_route: $congestion holds overflow, route it clean first"
}

read_db $build/$stage_in.odb
if {![grt::have_routes]} {
  read_guides $build/$stage_in.guide
}

# Route on M2 to the top layer
# ASAP7 has no antenna rules, so there is no diode repair.
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top
set drc_report $build/${stage_out}_drc.rpt
set start [clock milliseconds]
detailed_route \
  -output_drc $drc_report \
  -output_maze $build/${stage_out}_maze.log \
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

write_db $build/$stage_out.odb
