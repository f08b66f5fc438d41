# Partition utilization and channel widths

fconfigure stdout -buffering line
set target_pct [expr {[info exists ::env(UTILIZATION_PCT)] ? $::env(UTILIZATION_PCT) : 54.0}]
set tolerance_pct [expr {[info exists ::env(UTILIZATION_TOLERANCE_PCT)] ? $::env(UTILIZATION_TOLERANCE_PCT) : 1.0}]
set channel_limit_um [expr {[info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 12.0}]
set start_odb $::env(START_ODB)
set later_odbs [expr {[info exists ::env(LATER_ODBS)] ? $::env(LATER_ODBS) : ""}]
set top_odb $::env(TOP_ODB)
set failures 0

proc check {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc open_block {path design} {
  if {![file readable $path]} {
    puts "FAIL missing database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    puts "FAIL $path holds [$block getName], not $design"
    exit 1
  }
  return $block
}

# Measure cells, taps and macros over the core, fillers and decaps aside
proc measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0.0} {
    puts "FAIL [$block getName] has no core area"
    exit 1
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set outline [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  return [list $percent $outline $cell_area $macro_area $macros $core_area]
}

# Hold the start to the utilization that sets the outline
puts "Utilization: start $start_odb"
set start_block [open_block $start_odb spu_partition]
lassign [measure $start_block] start_pct start_outline cell_area macro_area macros core_area
puts [format "  core %s um (%.1f um2), cells %.1f um2, %d macros %.1f um2" $start_outline $core_area $cell_area $macros $macro_area]
puts [format "FIGURE partition_utilization_start_pct %.2f" $start_pct]
check [expr {abs($start_pct - $target_pct) <= $tolerance_pct}] \
  [format "start utilization %.2f%% within %.1f +- %.1f%%" $start_pct $target_pct $tolerance_pct]

# Report later stages on the outline fixed at the start
foreach path $later_odbs {
  set block [open_block $path spu_partition]
  lassign [measure $block] percent outline
  puts [format "FIGURE partition_utilization_pct %.2f %s" $percent $path]
  check [expr {$outline eq $start_outline}] "core of $path is the start's $start_outline um ($outline)"
}

# Find the partition rows at the top
puts "Channels: $top_odb"
set top_block [open_block $top_odb marcasite_spu]
set dbu [$top_block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne "spu_partition"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
}
set copies 0
dict for {y row} $rows {
  incr copies [llength $row]
}
check [expr {[dict size $rows] == 2 && $copies == 8}] "eight partitions in two rows ($copies in [dict size $rows])"

# Measure the gap between neighbours in each row
set widest 0.0
dict for {y row} $rows {
  set previous {}
  foreach entry [lsort -integer -index 1 $row] {
    lassign $entry name x_min x_max
    if {$previous ne ""} {
      set channel [expr {double($x_min - [lindex $previous 2]) / $dbu}]
      set widest [expr {max($widest, $channel)}]
      check [expr {$channel > 0.0 && $channel <= $channel_limit_um}] \
        [format "channel %s to %s %.3f um, at most %.1f" [lindex $previous 0] $name $channel $channel_limit_um]
    }
    set previous $entry
  }
}
puts [format "FIGURE channel_width_max_um %.3f" $widest]

if {$failures} {
  puts "FAIL utilization and channels: $failures failed"
  exit 1
}
puts "PASS utilization and channels"
