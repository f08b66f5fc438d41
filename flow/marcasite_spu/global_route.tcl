# Cluster global route and repair on its parasitics

set build $::env(BUILD_DIR)
read_db $build/7_cts.odb
source flow/marcasite_spu/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc constraints/marcasite_spu.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Route signals on M2 to M7 and clocks from M4
# The router counts every net of the clock network as a clock, leaves too, so
# a clock range of M6 and M7 alone would lift all 1,600 spine tree nets
# there, and the trunk shares the clock range of M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the lower layers lightly
# Only the spine's M2, M4 and M6 run east and west, under the full width of
# the receive buffer's traffic. With the partition's derating (M4 0.2 and M6
# 0.15) the spine west of the centre kept 18,830 of overflow at placement.
# With M4 0.1 and M6 0.05 the clock tree's database still overflowed after
# 33 iterations, and with these figures it routed clean in 2.2 minutes.
set adjustments [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : "M2 0.3 M3 0.25 M4 0.05 M5 0.05 M6 0.0 M7 0.05"}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global route: layer adjustments $adjustments"

# Keep the host link nets out of the global route
# The global router takes a partition as a blockage on every layer, though
# its view obstructs only M1 to M6, so it can't run these nets up M7 over the
# south partitions. They stay special until their guides are written below.
set host_nets {}
foreach bterm [$block getBTerms] {
  if {[string match host_* [$bterm getName]]} {
    set net [$bterm getNet]
    $net setSpecial
    lappend host_nets $net
  }
}
puts "Global route: [llength $host_nets] host link nets held for M7"

# Leave each host link net only its pin's own M7 track over the partition
set tech [[ord::get_db] getTech]
source flow/marcasite_spu/host_tracks.tcl
host_track_obstructions

# Write one guide of a net
proc guide {net layer x0 y0 x1 y1} {
  upvar #0 tech tech
  set rect [odb::Rect]
  $rect init [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
  set layer [$tech findLayer $layer]
  odb::dbGuide_create $net $layer $layer $rect 0
}

# Route, keeping a congested result for the report
set congestion $build/8_global_route_congestion.rpt
file delete -force $congestion
pin_access

# Find the nets between the test ports and the partitions' scan pins
# Each partition chain has its own pin pair at the west edge, so the far
# partitions' scan nets cross the die in the spine. Among the other nets the
# router put them on M2 (46 ohm/um against M6's 11.9): on top-20 the 450 um
# from u_partition_7/scan_out[5] to scan_out[64] ran 80 to 89 ps a repeater,
# 470 ps in all, and the port missed its budget at SS by 23.6 ps (flat
# timing: -38.6 ps, and -22.9 ps on scan_in into u_partition_7). A path
# runs through cells of one input and one output (repeaters, inverters and
# hold buffers) from the partition pin to the port.
proc single_stage {inst} {
  set ins {}
  set outs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend ins $mterm }
      OUTPUT { lappend outs $mterm }
      default { return 0 }
    }
  }
  return [expr {[llength $ins] == 1 && [llength $outs] == 1}]
}
proc stage_iterm {inst io} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
      return $iterm
    }
  }
  error "global_route: [$inst getName] has no $io pin"
}
proc test_port_nets {block} {
  set nets [dict create]
  set paths 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spu_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[} $pin -> direction]} {
        continue
      }
      set net [$iterm getNet]
      set start "[$inst getName]/$pin"
      while 1 {
        if {$net eq "NULL"} {
          error "global_route: the path from $start ends on an unconnected pin"
        }
        dict set nets [$net getName] $net
        if {[llength [$net getBTerms]] > 0} {
          incr paths
          break
        }
        set next {}
        foreach other [$net getITerms] {
          if {$direction eq "in" && [$other getIoType] eq "OUTPUT"} {
            lappend next [$other getInst]
          } elseif {$direction eq "out" && [$other getIoType] eq "INPUT"} {
            lappend next [$other getInst]
          }
        }
        if {[llength $next] != 1 || ![single_stage [lindex $next 0]]} {
          error "global_route: the path from $start reaches no port through repeaters, at [$net getName]"
        }
        set net [[stage_iterm [lindex $next 0] [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]] getNet]
      }
    }
  }
  return [list $paths $nets]
}
lassign [test_port_nets $block] test_paths test_nets
if {$test_paths == 0} {
  error "global_route: no path between a test port and a partition scan pin"
}
puts "Global route: $test_paths test port paths to the partitions over [dict size $test_nets] nets, held for M6 and M7"

# Route the clock trunk and the test port paths alone on M6 and M7
# Among the other nets the router put the trunk on M1 to M5, where the
# partition pins came 80 ps later at SS than on M6 and M7 (top-08). The trunk
# nets and the test port paths are routed first with both ranges on M6 and
# M7 and every other net held special, and their guides are put back after
# the main route.
set trunk_nets {}
set held_nets {}
foreach net [$block getNets] {
  if {[regexp {^(core|ring)_clk_(trunk|arm|branch)_} [$net getName]] || [dict exists $test_nets [$net getName]]} {
    lappend trunk_nets $net
  } elseif {![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -verbose
set trunk_guides {}
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend trunk_guides [list $net [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net $held_nets {
  $net clearSpecial
}
foreach net $trunk_nets {
  $net setSpecial
}
set_routing_layers -signal M2-M7 -clock M4-M7
puts "Global route: [llength $trunk_nets] trunk and test port nets routed on M6 and M7, [llength $trunk_guides] guides"

# Route the rest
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

# Count the pins over their slew limit at the loaded corners
proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  return $count
}

# Repair slew on global-route parasitics
# The clock stage repairs on placement parasitics, and the routed top then
# read 624 pins over the 320 ps slew limit at SS (top-08), the worst on the
# spine stops' gates, which this estimate reads about a quarter lower. The
# repair keeps a 30% slew margin and leaves long wires whole: split at 100
# or 150 um, the 500 um scan output nets of the far partitions lost 44 to
# 47 ps of setup to the new repeaters. Timing repair is left to the ECO on the
# routed database: the host link and trunk nets have no global route here,
# so the partition pins read 165 ps early and hold at the receive registers
# up to 37 ps worse (top-07).
if {$overflow == 0 && ![info exists ::env(SKIP_GRT_REPAIR)]} {
  estimate_parasitics -global_routing
  puts "Global route: [slew_violations $build/8_global_route_slew_before.rpt] pins over their slew limit before repair"
  set start [clock milliseconds]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  puts "Global route: repaired in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
  set overflow [overflow_markers $congestion]
  puts "Global route: $overflow overflow markers after repair"
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "Global route: [slew_violations $build/8_global_route_slew.rpt] pins over their slew limit after repair"
}

# Put the trunk's guides back
foreach net $trunk_nets {
  $net clearSpecial
  $net clearGuides
}
set trunk_text {}
foreach net $trunk_nets {
  lappend trunk_text "[$net getName]\n(\n"
  foreach entry [lsearch -all -inline -index 0 -exact $trunk_guides $net] {
    lassign $entry net layer x0 y0 x1 y1
    guide $net $layer $x0 $y0 $x1 $y1
    lappend trunk_text "$x0 $y0 $x1 $y1 $layer\n"
  }
  lappend trunk_text ")\n"
}

# Report the layers of the clock trunk
foreach net [$block getNets] {
  if {[regexp {^(core|ring)_clk_(trunk|arm|branch|tap)_} [$net getName]]} {
    set layers {}
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    puts "Global route: [$net getName] on [lsort [dict keys $layers]]"
  }
}

# Write the host link guides
# Each net runs up M7 in the pin's column from the south edge to the port
# buffer's row in the spine, across on M6 where the buffer stands in another
# column, and down to the buffer's pin.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set host_guides {}
foreach net $host_nets {
  $net clearSpecial
  $net clearGuides
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [[lindex [$net getITerms] 0] getAvgXY] found cell_x cell_y
  set column [expr {int($pin_x / $step_x) * $step_x}]
  set cell_column [expr {int($cell_x / $step_x) * $step_x}]
  set row [expr {int($cell_y / $step_y) * $step_y}]
  set boxes [list M7 $column 0 [expr {$column + $step_x}] [expr {$row + $step_y}]]
  lappend boxes M6 [expr {min($column, $cell_column)}] $row [expr {max($column, $cell_column) + $step_x}] [expr {$row + $step_y}]
  foreach layer {M7 M6 M5 M4 M3 M2 M1} {
    lappend boxes $layer $cell_column $row [expr {$cell_column + $step_x}] [expr {$row + $step_y}]
  }
  lappend host_guides "[$net getName]\n(\n"
  foreach {layer x0 y0 x1 y1} $boxes {
    guide $net $layer $x0 $y0 $x1 $y1
    lappend host_guides "[expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $layer\n"
  }
  lappend host_guides ")\n"
}
puts "Global route: guides written for [llength $host_nets] host link nets"

estimate_parasitics -global_routing
puts "Global route: final"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Write the guides, the host link and trunk nets' included
# The router writes its own routes, so the guides of the nets that were held
# out are added to the file when they are missing, for a detailed route that
# reads the file.
write_guides $build/8_global_route.guide
set handle [open $build/8_global_route.guide r]
set text [read $handle]
close $handle
foreach {kind nets guides} [list "host link" $host_nets $host_guides trunk $trunk_nets $trunk_text] {
  if {[string first "\n[[lindex $nets 0] getName]\n" "\n$text"] < 0} {
    set handle [open $build/8_global_route.guide a]
    puts -nonewline $handle [join $guides ""]
    close $handle
    puts "Global route: $kind guides added to the guide file"
  }
}
write_db $build/8_global_route.odb
