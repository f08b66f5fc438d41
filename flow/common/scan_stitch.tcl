# Scan chain stitching by clock branch and location

set block [ord::get_db_block]
set db [ord::get_db]

# Chains of each clock
set chain_plans {
  spu_partition {core_clk {0 1 2 3 4 5} ring_clk {6}}
  marcasite_spu {core_clk {0 1 2 3 4 5 6 7 8} ring_clk {9}}
}
set chain_plan [dict get $chain_plans $::env(DESIGN)]
set chain_limit 1500

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the clock gate, if any, between a clock pin and its port
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Find the registers that the resets set
# This is a three-valued simulation by case analysis. The reset ports
# (*rst_n) are held low and the test inputs at 0, and each register whose D
# pin is then known is held at that value on its output, round by round,
# until no more become known (the partition settles in 9 rounds). A
# register behind a clock gate counts only while the gate is open. A
# register that no reset reaches stays unknown, and a chain that ends on
# one leaves scan_out unknown after reset.
proc reset_registers {} {
  set block [ord::get_db_block]
  set held {}
  foreach port [get_ports -quiet *rst_n] {
    lappend held $port 0
  }
  if {[llength $held] == 0} {
    error "scan_stitch: no reset port (*rst_n) found"
  }
  foreach name {test_mode scan_en} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      lappend held $port 0
    }
  }
  foreach {port value} $held {
    set_case_analysis $value $port
  }

  set pending {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set data [$inst findITerm D]
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$data eq "NULL" || $output eq "NULL"} {
      continue
    }
    set inverted [expr {[[$output getMTerm] getName] eq "QN"}]
    lappend pending [list [$inst getName] $inverted [clock_gate [$inst findITerm CLK]]]
  }

  set known [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    set found {}
    set waiting {}
    foreach entry $pending {
      lassign $entry name inverted gate
      if {$gate ne "NULL"} {
        set open [expr {[sta::pin_sim_logic_value [get_pins "[$gate getName]/ENA"]] eq "1" || [sta::pin_sim_logic_value [get_pins "[$gate getName]/SE"]] eq "1"}]
        if {!$open} {
          lappend waiting $entry
          continue
        }
      }
      set value [sta::pin_sim_logic_value [get_pins "$name/D"]]
      if {$value in {0 1}} {
        lappend found [list $name [expr {$inverted ? 1 - $value : $value}]]
      } else {
        lappend waiting $entry
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach entry $found {
      lassign $entry name value
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
          set_case_analysis $value $pin
          lappend held $pin $value
        }
      }
      dict set known $name $value
    }
    set pending $waiting
  }

  # Release the held pins, since timing later reads the constraints alone
  foreach {pin value} $held {
    unset_case_analysis $pin
  }
  puts "Scan stitch: [dict size $known] registers set by reset in $round rounds, [llength $pending] not"
  return $known
}
set reset_set [reset_registers]

# Keep synchronizer first stages off the chain ends
# Scan swap leaves them plain flops, so this only guards a later change.
set sync_first_pattern {*stage_first*}
foreach name [dict keys $reset_set] {
  if {[string match $sync_first_pattern $name]} {
    dict unset reset_set $name
  }
}

# Find the partition clock columns of the top
# The top's clock stage hangs the ungated flops of the spine on one root for
# each column of partition clock pins, the nearest by x, so they are split
# into branches in the same way here.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    lappend columns $x
  }
}
set columns [lsort -integer -unique $columns]

proc ungated_branch {x} {
  upvar #0 columns columns
  if {[llength $columns] == 0} {
    return ungated
  }
  set best 0
  for {set column 1} {$column < [llength $columns]} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  return column_$best
}

# Sort scan flops by clock and branch
# A flop behind a clock gate belongs to that gate's branch.
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_port $clock_pin]
  if {![dict exists $chain_plan $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set gate [clock_gate $clock_pin]
  set branch [expr {$gate eq "NULL" ? [ungated_branch $x] : [$gate getName]}]
  dict lappend by_clock $clock [list [$inst getName] $x $y $branch]
}

# Walk one branch in lanes along its longer side
# The lane count makes the step along a lane about equal to the lane pitch.
# Of the four ways through the lanes, the one that starts nearest the point
# given is taken.
proc branch_walk {flops from_x from_y} {
  set xs [lmap entry $flops {lindex $entry 1}]
  set ys [lmap entry $flops {lindex $entry 2}]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$x_span >= $y_span} {
    set along 1
    set across 2
    set ratio [expr {double($y_span) / $x_span}]
    set low [tcl::mathfunc::min {*}$ys]
    set width $y_span
  } else {
    set along 2
    set across 1
    set ratio [expr {double($x_span) / $y_span}]
    set low [tcl::mathfunc::min {*}$xs]
    set width $x_span
  }
  set count [llength $flops]
  set lanes [expr {max(1, int(round(sqrt($count * $ratio))))}]
  set by_lane [dict create]
  foreach entry $flops {
    set lane [expr {min($lanes - 1, int(double([lindex $entry $across] - $low) * $lanes / ($width + 1)))}]
    dict lappend by_lane $lane $entry
  }
  set lane_order [lsort -integer [dict keys $by_lane]]
  set best {}
  set best_distance -1
  foreach reverse_lanes {0 1} {
    foreach start_up {0 1} {
      set walk {}
      set up $start_up
      foreach lane [expr {$reverse_lanes ? [lreverse $lane_order] : $lane_order}] {
        set sorted [lsort -integer -index $along [dict get $by_lane $lane]]
        lappend walk {*}[expr {$up ? $sorted : [lreverse $sorted]}]
        set up [expr {!$up}]
      }
      set first [lindex $walk 0]
      set distance [expr {abs([lindex $first 1] - $from_x) + abs([lindex $first 2] - $from_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $walk
        set best_distance $distance
      }
    }
  }
  return $best
}

# Remove the tie that the RTL puts on a scan output
proc remove_tie {port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set driver [output_iterm $port_net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
    set driver [output_iterm $port_net]
  }
}

# Find the flop nearest a port's pin among the parts of a clock
# Only entries that the lambda accept takes count. Returns the entry and
# its distance in database units, or nothing.
proc nearest_entry {parts port_name accept} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set found {}
  set best_distance -1
  foreach part $parts {
    foreach entry $part {
      if {![apply $accept $entry]} {
        continue
      }
      set distance [expr {abs([lindex $entry 1] - $pin_x) + abs([lindex $entry 2] - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set found [list $entry $distance]
      }
    }
  }
  return $found
}

# Move an entry from whichever part holds it to the start or end of another
proc move_entry {parts entry index place} {
  for {set part_index 0} {$part_index < [llength $parts]} {incr part_index} {
    set position [lsearch -exact -index 0 [lindex $parts $part_index] [lindex $entry 0]]
    if {$position >= 0} {
      lset parts $part_index [lreplace [lindex $parts $part_index] $position $position]
      break
    }
  }
  if {$place eq "start"} {
    lset parts $index [concat [list $entry] [lindex $parts $index]]
  } else {
    lset parts $index [concat [lindex $parts $index] [list $entry]]
  }
  return $parts
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]

dict for {clock chains} $chain_plan {
  set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  set chain_count [llength $chains]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan_stitch: $total flops on $clock for $chain_count chains"
  }

  # Order the branches along the longer side of the clock's flops
  # Each branch stays whole in the order, so that a hop joins two flops of
  # one branch except where the order passes to the next branch.
  set xs [lmap entry $flops {lindex $entry 1}]
  set ys [lmap entry $flops {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set branches [dict create]
  foreach entry $flops {
    dict lappend branches [lindex $entry 3] $entry
  }
  set centres {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry $axis]}]
    }
    lappend centres [list $branch [expr {$sum / [llength $members]}]]
  }
  set sequence {}
  set from_x 0
  set from_y 0
  foreach centre [lsort -real -index 1 $centres] {
    set walk [branch_walk [dict get $branches [lindex $centre 0]] $from_x $from_y]
    lappend sequence {*}$walk
    lassign [lindex $walk end] name from_x from_y
  }
  puts "Scan stitch: $clock, $total flops in [dict size $branches] clock branches"

  # Cut the order into chains of equal length
  set parts {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    lappend parts [lrange $sequence $first $last]
  }

  # Give each part a flop that reset sets
  # A part without one takes one from the nearest part that holds two or
  # more, so that every chain of the clock can end on one.
  for {set index 0} {$index < $chain_count} {incr index} {
    set counts [lmap part $parts {
      set count 0
      foreach entry $part {
        if {[dict exists $reset_set [lindex $entry 0]]} {
          incr count
        }
      }
      set count
    }]
    if {[lindex $counts $index] > 0} {
      continue
    }
    set donor -1
    for {set distance 1} {$distance < $chain_count && $donor < 0} {incr distance} {
      foreach candidate [list [expr {$index - $distance}] [expr {$index + $distance}]] {
        if {$candidate >= 0 && $candidate < $chain_count && [lindex $counts $candidate] > 1} {
          set donor $candidate
          break
        }
      }
    }
    if {$donor < 0} {
      continue
    }
    set part [lindex $parts $donor]
    foreach entry $part {
      if {[dict exists $reset_set [lindex $entry 0]]} {
        break
      }
    }
    set position [lsearch -exact -index 0 $part [lindex $entry 0]]
    lset parts $donor [lreplace $part $position $position]
    lset parts $index [concat [lindex $parts $index] [list $entry]]
    puts "Scan stitch: chain [lindex $chains $index] takes [lindex $entry 0] from chain [lindex $chains $donor]"
  }

  # End each chain on the flop that reset sets nearest its scan_out pin
  # Ended where the walk ended, a partition chain's last flop stood up to
  # 84 um from the partition's pins, its scan_out arc took 553 ps of the
  # 943 ps period from the clock pin, and the far partitions' scan outputs
  # missed the 40% budget at the top by 97.1 ps (runs/top-13-sizing-eco).
  # Each chain now takes that flop from whichever part of its clock holds
  # it. The hop into it is a scan path alone. The top's chains keep the end
  # of their walk: their scan outputs meet the budget, and on the top's
  # global placement the nearest flops to its pins stand 41 to 49 um from
  # them in the west strip, up to 450 um from the far end of a walk.
  set ends {}
  set end_near_pin [dict get {spu_partition 1 marcasite_spu 0} $::env(DESIGN)]
  for {set index 0} {$end_near_pin && $index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set found [nearest_entry $parts "scan_out\[$chain\]" {{entry} {
      set name [lindex $entry 0]
      expr {[dict exists $::reset_set $name] && ![dict exists $::ends $name]}
    }}]
    if {[llength $found] == 0} {
      continue
    }
    lassign $found entry distance
    set parts [move_entry $parts $entry $index end]
    dict set ends [lindex $entry 0] $chain
    puts "Scan stitch: chain $chain ends on [lindex $entry 0], [format %.1f [expr {$distance / 1000.0}]] um from its scan_out pin"
  }

  # Begin each partition chain on the ungated flop nearest its scan_in pin
  # Begun where its part of the walk began, partition-31's chain 4 started
  # on a port register behind an entry clock gate, 48 um from its pin and
  # clocked at 288.7 ps at SS against a median of 257.5 ps. The hold repairs
  # then put five buffers on scan_in[4], its view asked for the input 44 to
  # 56 ps earlier than for the other chains, and the top missed setup from
  # the scan port by 30.8 ps (signoff-12). Each chain now begins on the
  # flop nearest its scan_in pin that no clock gate drives, from whichever
  # part of its clock holds it; on partition-31 those near the pins were
  # clocked at 257 to 259 ps. The hop out of it is a scan path alone.
  set starts {}
  for {set index 0} {$end_near_pin && $index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set found [nearest_entry $parts "scan_in\[$chain\]" {{entry} {
      set name [lindex $entry 0]
      expr {![dict exists $::ends $name] && ![dict exists $::starts $name]
        && [[ord::get_db_block] findInst [lindex $entry 3]] eq "NULL"}
    }}]
    if {[llength $found] == 0} {
      error "scan_stitch: no ungated flop on $clock to begin chain $chain"
    }
    lassign $found entry distance
    set parts [move_entry $parts $entry $index start]
    dict set starts [lindex $entry 0] $chain
    puts "Scan stitch: chain $chain begins on [lindex $entry 0], [format %.1f [expr {$distance / 1000.0}]] um from its scan_in pin"
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set order [lindex $parts $index]

    # End on the last flop in this order that reset sets
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {[dict exists $reset_set [lindex $order $position 0]]} {
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        break
      }
    }
    if {$position < 0} {
      puts "Warning: chain $chain ends on a flop that reset does not set"
    }
    set length [llength $order]
    if {$length > $chain_limit} {
      puts "Warning: chain $chain holds $length flops, over $chain_limit"
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [$block findInst [lindex $entry 0]]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    if {$length == 0} {
      error "scan_stitch: chain $chain on $clock has no flops"
    }

    # End the chain in an inverter when it is odd, else in a buffer
    # Every SDFH passes SI to QN inverted, so each chain then shifts scan_in
    # to scan_out true. A cell is needed in any case, because the last QN
    # also drives logic.
    set last_inst [$block findInst [lindex $order end 0]]
    if {$length % 2 == 1} {
      set end_cell [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "scan_out_end_$chain"]
    } else {
      set end_cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_end_$chain"]
    }
    $end_cell setLocation {*}[$last_inst getLocation]
    $end_cell setPlacementStatus PLACED
    [$end_cell findITerm A] connect $previous
    remove_tie "scan_out\[$chain\]"
    [$end_cell findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]

    set changes 0
    for {set position 1} {$position < $length} {incr position} {
      if {[lindex $order $position 3] ne [lindex $order [expr {$position - 1}] 3]} {
        incr changes
      }
    }
    puts "Scan chain $chain: $clock, $length flops, $changes hops between clock branches"
    puts $report "chain $chain clock $clock length $length"
    foreach entry $order {
      puts $report "  [lindex $entry 0]"
    }
  }
}
close $report
global_connect
