# Timing ECO on the routed database

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/9_detail_route.odb

# Read the level's own library views where it has them
# The top's corner file adds the partition's timing view of each corner.
if {[file exists flow/$design/corners.tcl]} {
  source flow/$design/corners.tcl
} else {
  source flow/common/corners.tcl
}
source $platform/setRC.tcl
set ::clock_tree_built 1

# Read the routed parasitics ahead of the constraints where the level asks
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. Without parasitics, the
# top's choice fell on a register whose clock came 8.1 ps later at FF than
# that of the register chosen on the extracted parasitics, so this session
# read +5.1 ps of hold on a receive link input that sign-off's way of reading
# gave -2.9 ps on the same database (runs/eco-port-reference). The top reads
# them first (ECO_PARASITICS_FIRST); the partition, signed off with the
# constraints read first, keeps that order until its next rebuild.
set parasitics_first [expr {[info exists ::env(ECO_PARASITICS_FIRST)] && $::env(ECO_PARASITICS_FIRST)}]
if {$parasitics_first} {
  foreach corner $corners {
    read_spef -corner $corner $build/9_detail_route.spef
  }
}
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]
set top $::env(TOP_LAYER)
set_routing_layers -signal M2-$top -clock M4-$top

# Read the routed parasitics for both corners
# They come from a session of its own (extract.tcl), since extraction here
# would change the wires that the router later starts from. The kit has one
# set of extraction rules, so both corners read the same file.
foreach corner $corners {
  read_spef -corner $corner $build/9_detail_route.spef
}
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Record each net's pins and the cells on them, or its pins alone
proc net_signatures {block {pins_only 0}} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins [expr {$pins_only ? $pin : "$pin [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"}]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

# Copy a SPEF without the nets named (backslashes left out of the names)
# Returns the count of nets left out.
proc spef_without {in out names} {
  set source [open $in]
  set target [open $out w]
  set ids [dict create]
  set in_map 0
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*([0-9]+) (\S+)} $line -> id name]} {
      if {[dict exists $names [string map {\\ ""} $name]]} {
        dict set ids "*$id" 1
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> token]} {
      set in_map 0
      set skip [expr {[dict exists $ids $token] || [dict exists $names [string map {\\ ""} $token]]}]
      incr dropped $skip
    }
    if {!$skip} {
      puts $target $line
    } elseif {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $source
  close $target
  return $dropped
}

# Hold the placed cells in place
# Only the cells that the repair adds or resizes may move in legalization.
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair slew, setup, then hold, on the extracted parasitics
# The global route of the routed database starts the incremental route, so
# that only the nets that the repair touches get new guides.
if {![grt::have_routes]} {
  read_guides $build/8_global_route.guide
}
global_route -start_incremental

# Balance the spine's clock pads on the extracted parasitics where the
# level asks for it (flow/LEVEL/pad_balance.tcl)
# The nets whose pins this changes keep their global-route estimate below.
set balanced {}
if {[info exists ::env(ECO_BALANCE_PADS)] && $::env(ECO_BALANCE_PADS)} {
  source flow/$design/partition_insertion.tcl
  source flow/$design/pad_balance.tcl
  set balanced [balance_pads $block $partition_views $partition_late_derate]
  puts "ECO: after the pad balance"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair clock pin slew on the extracted parasitics where the level asks
# for it (flow/common/clock_slew.tcl): registers on a branch net move to the
# nearest leaf, and leaf drivers are sized up. The nets whose pins this
# changes keep their global-route estimate below, as the balanced ones do.
if {[info exists ::env(ECO_CLOCK_SLEW_LIMIT)]} {
  source flow/common/clock_slew.tcl
  set balanced [concat $balanced [repair_clock_pin_slew $block $::env(ECO_CLOCK_SLEW_LIMIT)]]
  puts "ECO: after the clock pin slew repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Split long wires where the level asks for it
# The partition splits wires at 100 um by default. The top passes 0: at its
# global route, splitting at 100 or 150 um cost its 500 um scan output nets
# 44 to 47 ps of setup, and extracted slews need no allowance for long wires.
set wire_length [expr {[info exists ::env(ECO_MAX_WIRE_LENGTH)] ? $::env(ECO_MAX_WIRE_LENGTH) : 100}]
set wire_args [expr {$wire_length > 0 ? [list -max_wire_length $wire_length] : {}}]

# Repair by sizing alone where the level asks for it
# The session times the new nets of a repair without wires, since it holds
# only the extracted parasitics. On the top, slew repair put a BUFx3 at one
# end of a new 124 um net (561 ps once routed and extracted), and the
# receive buffer's read path lost 108 ps of setup (top-11). With ECO_SIZING
# set, slew is repaired on global-route parasitics where ECO_SLEW_MARGIN is
# given and else left to the global route's repair, setup is repaired by
# sizing and pin swaps alone, and the hold buffers keep 20 ps of setup.
# Buffer removal is skipped too, since the incremental global route then
# lost a merged net (GRT-0013).
set sizing [expr {[info exists ::env(ECO_SIZING)] && $::env(ECO_SIZING)}]

# Repair setup to a margin where the level asks for it
# Sign-off's extraction read the top's far scan output 3.0 ps worse than
# the flow's (top-20: -23.6 against -20.6 ps), and a repair to zero leaves
# paths at a few ps of slack untouched: the test port paths on M6 and M7
# read +2.4 ps before the repair (top-21), where sizing and threshold swaps
# of their repeaters can still gain.
# The level's margin stands in flow/LEVEL/eco_settings.tcl, and
# ECO_SETUP_MARGIN overrides it.
set setup_margin 0
if {[file exists flow/$design/eco_settings.tcl]} {
  source flow/$design/eco_settings.tcl
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "ECO: setup repaired to a margin of $setup_margin ps"
set start [clock milliseconds]
if {$sizing} {
  # Repair slew on global-route parasitics where the level asks for it
  # The new nets then carry their estimated wires, not none. On top-13's
  # routed database this left 24 pins over the limit at SS against 145, the
  # rest on the host link's M7 nets, which have no global route (top-14). The extracted parasitics
  # are read again for every net whose pins the repair left alone: read for
  # the nets it split too, they gave each the whole old wire, and the hold
  # repair then left 80 endpoints that missed by up to 9.7 ps once routed
  # (top-14).
  if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    estimate_parasitics -global_routing
    report_check_types -max_slew -violators > $build/9_eco_slew_before.rpt
    set pins_before [net_signatures $block 1]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -max_wire_length 5000
    set pins_after [net_signatures $block 1]
    set split [dict create]
    foreach name $balanced {
      dict set split [string map {\\ ""} $name] 1
    }
    dict for {name pins} $pins_after {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set split [string map {\\ ""} $name] 1
      }
    }
    estimate_parasitics -global_routing
    report_check_types -max_slew -violators > $build/9_eco_slew_grt.rpt
    set dropped [spef_without $build/9_detail_route.spef $build/9_eco_kept.spef $split]
    puts "ECO: [dict size $split] nets changed by the slew repair keep their estimated wires ($dropped dropped from the extracted parasitics)"
    foreach corner $corners {
      read_spef -corner $corner $build/9_eco_kept.spef
    }
    report_check_types -max_slew -violators > $build/9_eco_slew_after.rpt

    # Repair slew again on the extracted parasitics where the level asks
    # The repair above finds pins on the global route's estimate, which left
    # top-22's u_distributor/east_beat[58], 157.8 um of M6 from an AO21x2,
    # as it was; routed again from its guides, the net read 333.1 ps against
    # 320 ps (signoff-07), and 311.1 ps on top-20. The nets that the first
    # repair left alone now hold their extracted parasitics, and those that
    # this one changes are estimated again from the global route.
    if {[info exists ::env(ECO_EXTRACTED_SLEW_MARGIN)]} {
      set pins_before [net_signatures $block 1]
      repair_design -slew_margin $::env(ECO_EXTRACTED_SLEW_MARGIN) -max_wire_length 5000
      set pins_after [net_signatures $block 1]
      set second 0
      dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
          incr second
        }
      }
      puts "ECO: $second nets changed by the slew repair on extracted parasitics"
      report_check_types -max_slew -violators > $build/9_eco_slew_extracted.rpt
    }
    puts "ECO: after slew repair"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 5
} else {
  repair_design -slew_margin 10 {*}$wire_args
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}

# Take surplus hold buffers off the scan inputs where the level asks
# The three hold repairs of the partition flow each added buffers to the
# scan inputs. Partition-32 ended with four hold buffers and the input
# buffer on each core chain's input, 17.2 ps of hold slack at FF where one
# buffer gives 11.3 ps, and 137 ps of delay at SS. The view then asked for
# a falling scan input 62 to 64 ps ahead of the clock pin at SS, and read on
# top-35's routing the top's far scan paths missed setup by up to 7.7 ps.
# Walking from each scan_in port along its buffers, a hold buffer is taken
# out while the worst hold slack from the port at any corner, less that
# buffer's delay, stays at ECO_SCAN_INPUT_HOLD_MARGIN (ps) or more. This
# session reads those slacks about 2.5 ps below sign-off, which reads the
# parasitics before the constraints. On partition-32's routed database
# (partition-33) one buffer came off each of chains 1 to 5 at a margin of
# 3 ps: their hold at FF read as sign-off reads it is +5.5 to +6.5 ps, the
# view asks for them 89 to 91 ps ahead at SS, and top-35's routing read
# with that view has +9.3 ps of setup at worst, on chain 0's inputs.
proc scan_input_buffers {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set found {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend found [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $found
}
proc worst_hold_from {port_name} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports $port_name] -path_delay min -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no hold path from $port_name"
  }
  return $worst
}
proc buffer_hold_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}
if {[info exists ::env(ECO_SCAN_INPUT_HOLD_MARGIN)]} {
  set trim_margin $::env(ECO_SCAN_INPUT_HOLD_MARGIN)
  set trimmed 0
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] {
    set slack [worst_hold_from $port]
    set taken {}
    foreach name [scan_input_buffers $port] {
      set delay [buffer_hold_delay $name]
      if {$slack - $delay < $trim_margin} {
        continue
      }
      remove_buffers [list $name]
      incr trimmed
      lappend taken $name
      set slack [worst_hold_from $port]
    }
    puts "ECO: $port hold [format %.1f $slack] ps, [llength $taken] hold buffers taken out ([join $taken { }])"
  }
  puts "ECO: $trimmed hold buffers taken off the scan inputs, hold margin $trim_margin ps"
  report_worst_slack -min -digits 1
}
puts "ECO: repaired in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Legalize the new and resized cells
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "ECO: $resized cells resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
# ECO_REROUTE=all takes them off every net instead, and the detailed route
# then starts afresh from the guides.
set after [net_signatures $block]
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set changed 0

# Keep the wires of the nets that the level names, where they are unchanged
# Routed again from their guides, the clock trunk's nets took 12 to 27 um
# of M2 and M3 at the port of an arm, which came 30 ps later at SS and FF,
# and the receive link inputs missed hold by 6.7 ps (top-14).
set keep [expr {[info exists ::env(ECO_KEEP_NETS)] ? $::env(ECO_KEEP_NETS) : {^$}}]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$reroute && [regexp $keep $name] && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    incr kept
    continue
  }
  if {$reroute || ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route again, $kept kept"

# Take the wires off every net on the cells that an earlier run of this
# stage found with a pin without an access point (see the detailed route)
set free_file $build/9_eco_free_cells.txt
if {[file exists $free_file]} {
  set handle [open $free_file]
  set names [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  set freed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $free_file names $name, which is no cell of the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "ECO: [llength $names] cells from $free_file, $freed more nets to route again"
}
set congestion $build/9_eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# Route the changed nets in this session
# Here the router keeps the wires of the other nets and cleans up in one or
# two passes (95 markers after the first on the partition). A fresh session
# routed the whole block again.
#
# A moved or new cell can leave a pin of an untouched net without an access
# point, and the router then stops (DRT-1231; signoff-06's partition, on the
# scan enable of a lane register). The stage then adds that pin's cell to
# 9_eco_free_cells.txt and stops, and the make recipe runs it again, which
# repeats the same repair and also takes off the wires of every net on the
# listed cells. A second route in the same session kept the first one's
# unfinished wires: 307 markers, shorts among them, that no iteration fixed.
set drc_report $build/9_eco_drc.rpt
set start [clock milliseconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[string match *DRT-1231* $message] && [llength $pins] > 0} {
    set handle [open $free_file a]
    foreach {match pin} $pins {
      puts $handle [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $handle
    set text "the detailed route stopped on [expr {[llength $pins] / 2}] pins without an access point; their cells are listed in $free_file for the next run"
    puts "ECO: $text"
    error "eco: $text"
  }
  error "eco: detailed route failed: $message"
}
puts "ECO: routed in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco: $drc_report holds text but no violation read"
}
puts "ECO: $violations violations"
report_design_area

write_db $build/9_eco.odb
