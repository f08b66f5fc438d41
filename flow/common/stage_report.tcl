# Clock and timing report of a stage in one mode and corner

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE_IN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "stage_report: one corner a session, not '$corner'"
}
read_db $build/$stage.odb
source flow/common/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# Load the parasitics of the stage
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      error "stage_report: $stage.odb holds no global route"
    }
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $build/$stage.spef
  }
  default {
    error "stage_report: unknown parasitics $::env(PARASITICS)"
  }
}

# Measure the clock arrival at register and SRAM clock pins
# Arrivals are the latest rising edge at the pin, from the clock port. In
# shift, test_mode holds the clock gates' SE at 1, and OpenSTA then passes no
# edge through them, so the gated registers are counted apart as untimed.
proc arrival_spread {pins} {
  set values {}
  set untimed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    lappend values $arrival
  }
  return [list [lsort -real $values] $untimed]
}
set prefix "$stage $mode $corner"
foreach clock {core_clk ring_clk} {
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin clocks] eq [get_clocks $clock]} {
        lappend macros $pin
      }
    }
  }
  set macro_names [lmap pin $macros {get_full_name $pin}]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
      lappend registers $pin
    }
  }
  foreach kind {registers macros} {
    lassign [arrival_spread [set $kind]] values untimed
    if {[llength $values] == 0} {
      error "stage_report: no $kind on $clock with a clock arrival"
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%s: %s %s %d pins, insertion %.1f to %.1f ps, spread %.1f ps, %d untimed" \
      $prefix $clock $kind [llength $values] $low $high [expr {$high - $low}] $untimed]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Report the worst paths and the totals
set report $build/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_drv.rpt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $prefix \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
