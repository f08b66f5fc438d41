# Cluster clock and timing report of a stage in one mode and corner

set build $::env(BUILD_DIR)
set stage $::env(STAGE_IN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "stage_report: one corner a session, not '$corner'"
}
read_db $build/$stage.odb
source flow/marcasite_spu/corners.tcl
source flow/marcasite_spu/partition_insertion.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc constraints/marcasite_spu.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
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

# Measure the clock arrival at the partition pins and the spine's registers
# Arrivals are the latest rising edge at the pin, from the clock port, as
# the cluster's skew and insertion are defined. The partitions' registers and
# SRAM clock pins are estimated from each pin's arrival and the insertion
# range of the partition's view, scaled to a late arrival. In shift, test_mode holds the
# clock gates' SE at 1, OpenSTA then passes no edge through them, and the
# gated registers are counted apart as untimed.
proc arrivals {pins} {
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
set partition_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    lappend partition_names [$inst getName]
  }
}
foreach clock {core_clk ring_clk} {
  lassign [arrivals [get_pins [lmap name $partition_names {string cat $name / $clock}]]] pins untimed
  if {[llength $pins] != [llength $partition_names]} {
    error "stage_report: $clock reaches [llength $pins] of [llength $partition_names] partition pins"
  }
  set pin_low [lindex $pins 0]
  set pin_high [lindex $pins end]
  puts [format "%s: %s partition pins %d, arrival %.1f to %.1f ps, spread %.1f ps" \
    $prefix $clock [llength $pins] $pin_low $pin_high [expr {$pin_high - $pin_low}]]

  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
      lappend registers $pin
    }
  }
  lassign [arrivals $registers] values untimed
  if {[llength $values] == 0} {
    error "stage_report: no spine register on $clock with a clock arrival"
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "%s: %s spine registers %d, insertion %.1f to %.1f ps, spread %.1f ps, %d untimed" \
    $prefix $clock [llength $values] $low $high [expr {$high - $low}] $untimed]

  lassign [partition_insertion $partition_views/spu_partition_$corner.lib $clock] early late
  set early [expr {$early * $partition_late_derate}]
  set late [expr {$late * $partition_late_derate}]
  set cluster_low [expr {min($low, $pin_low + $early)}]
  set cluster_high [expr {max($high, $pin_high + $late)}]
  puts [format "%s: %s cluster insertion %.1f to %.1f ps, skew %.1f ps (partition view %.1f to %.1f ps late)" \
    $prefix $clock $cluster_low $cluster_high [expr {$cluster_high - $cluster_low}] $early $late]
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
