# Data pin slew repair on a routed and extracted stage
#
# Reads STAGE_IN.odb with its own extraction, gives each net with input pins
# over DATA_SLEW_REPAIR (ps) at the slowest corner loaded a repeater halfway
# to its far loads (flow/common/data_slew.tcl), routes the changed nets in
# this session and writes STAGE_IN.odb again. With no pin over the
# threshold, the stage writes nothing. The stage after the route extracts
# again and checks every pin (data_slew_check.tcl).

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE_IN)
read_db $build/$stage.odb
if {[file exists flow/$design/corners.tcl]} {
  source flow/$design/corners.tcl
} else {
  source flow/common/corners.tcl
}
source $platform/setRC.tcl
set ::clock_tree_built 1
set spef $build/$stage.spef
if {![file exists $spef]} {
  error "data slew: $spef is missing"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top
source flow/common/data_slew.tcl

set threshold $::env(DATA_SLEW_REPAIR)
set cell [expr {[info exists ::env(DATA_SLEW_CELL)] ? $::env(DATA_SLEW_CELL) : "BUFx12f_ASAP7_75t_SL"}]
set rows [data_slew_nets $block $threshold]
puts "Data slew: [llength $rows] nets with input pins over $threshold ps on $stage"
if {[llength $rows] == 0} {
  puts "Data slew: nothing to repair, $stage.odb left as it is"
  exit
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold the placed cells in place, so that only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {![grt::have_routes]} {
  error "data slew: $stage.odb holds no global route"
}
global_route -start_incremental
set changed [repair_data_pin_slew $block $threshold [lindex [get_lib_cells */$cell] 0] 40]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the changed nets and route them in this session
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "data slew: no net $name after the repair"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Data slew: [llength $changed] nets to route again, $destroyed wires taken off"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [sta_pin_name $iterm]]
      puts [format "Data slew: %s at global route %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

set drc_report $build/${stage}_data_slew_drc.rpt
set start [clock milliseconds]
detailed_route -output_drc $drc_report -verbose 1
puts "Data slew: routed in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "data slew: $drc_report holds text but no violation read"
}
puts "Data slew: $violations violations"
if {$violations > 0} {
  error "data slew: the route left $violations violations"
}
write_db $build/$stage.odb
