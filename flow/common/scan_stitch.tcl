# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Chains of each clock
# The partition has five core_clk chains and one ring_clk chain, and the top
# seven and one for its own flops.
set chain_plans {
  spu_partition {core_clk {0 1 2 3 4} ring_clk {5}}
  marcasite_spu {core_clk {0 1 2 3 4 5 6} ring_clk {7}}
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

# Sort scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_plan $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list [$inst getName] $x $y]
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

set report [open $::env(BUILD_DIR)/scan_chains.txt w]

dict for {clock chains} $chain_plan {
  set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  set chain_count [llength $chains]
  set total [llength $flops]

  # Cut the clock's flops into vertical strips, one chain each
  set by_x [lsort -integer -index 1 $flops]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set strip [lrange $by_x $first $last]

    # Run up the west half of the strip and back down the east half
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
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

    puts "Scan chain $chain: $clock, $length flops"
    puts $report "chain $chain clock $clock length $length"
    foreach entry $order {
      puts $report "  [lindex $entry 0]"
    }
  }
}
close $report
global_connect
