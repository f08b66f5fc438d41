# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_file $::env(BUILD_DIR)/scan_chains.txt

# Read the chains that the stitcher wrote
set chain_ids {}
set chain_clocks [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\S+) clock (\S+) length} $line -> chain clock]} {
    lappend chain_ids $chain
    dict set chain_clocks $chain $clock
  }
}
close $handle
if {[llength $chain_ids] == 0} {
  error "scan_reorder: $chain_file lists no chain"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the branch of a flop: its clock gate, else its spine root, else the clock
proc branch_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]] || [string match *_free_*_buffer $name]} {
      return $name
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

# Trace a chain in the database from its scan_out back to its scan_in
proc chain_order {chain} {
  upvar #0 block block
  set order {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $bterms} {
      return [lreverse $order]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend order [$driver getName]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_reorder: chain $chain does not run back from scan_out\[$chain\] to scan_in\[$chain\]"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walk entries {name x y} nearest first from a point
proc nearest_walk {entries from} {
  set walk {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $entries]} {incr index} {
      set entry [lindex $entries $index]
      set gap [distance [lrange $entry 1 2] $from]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set entry [lindex $entries $best]
    lappend walk $entry
    set from [lrange $entry 1 2]
    set entries [lreplace $entries $best $best]
  }
  return $walk
}

# Reorder each stretch of a chain that stays on one branch
# The stitcher keeps each branch whole, but a walk in lanes passes from one
# clock leaf to the next many times, and those hops see the skew between
# leaves. Within a stretch the leaves are now taken nearest first from the
# last flop placed, and each leaf's flops nearest first. The chain keeps
# its flops and its last flop, which the reset sets.
set report [open $chain_file w]
foreach chain $chain_ids {
  set names [chain_order $chain]
  set last [lindex $names end]
  set entries {}
  foreach name [lrange $names 0 end-1] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: chain $chain lists $name, which is not in the design"
    }
    lassign [$inst getLocation] x y
    lappend entries [list $name $x $y [branch_key $inst] [[[$inst findITerm CLK] getNet] getName]]
  }

  set changes_before 0
  for {set index 1} {$index < [llength $entries]} {incr index} {
    if {[lindex $entries $index 4] ne [lindex $entries [expr {$index - 1}] 4]} {
      incr changes_before
    }
  }

  set order {}
  set from [lrange [lindex $entries 0] 1 2]
  set start 0
  while {$start < [llength $entries]} {
    set branch [lindex $entries $start 3]
    set end $start
    while {$end + 1 < [llength $entries] && [lindex $entries [expr {$end + 1}] 3] eq $branch} {
      incr end
    }
    set leaves [dict create]
    foreach entry [lrange $entries $start $end] {
      dict lappend leaves [lindex $entry 4] $entry
    }
    while {[dict size $leaves]} {
      set best {}
      set best_distance -1
      dict for {leaf members} $leaves {
        foreach entry $members {
          set gap [distance [lrange $entry 1 2] $from]
          if {$best_distance < 0 || $gap < $best_distance} {
            set best $leaf
            set best_distance $gap
          }
        }
      }
      set walk [nearest_walk [dict get $leaves $best] $from]
      lappend order {*}$walk
      set from [lrange [lindex $walk end] 1 2]
      dict unset leaves $best
    }
    set start [expr {$end + 1}]
  }

  set changes_after 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 4] ne [lindex $order [expr {$index - 1}] 4]} {
      incr changes_after
    }
  }

  # Connect the chain's input net, each QN to the next SI, and the last flop
  # The input net is the one that fed the first flop, behind the port's
  # buffer.
  set previous [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
  foreach name [concat [lmap entry $order {lindex $entry 0}] [list $last]] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  puts "Scan reorder: chain $chain, [llength $names] flops, $changes_after hops between clock leaves against $changes_before"
  puts $report "chain $chain clock [dict get $chain_clocks $chain] length [llength $names]"
  foreach entry $order {
    puts $report "  [lindex $entry 0]"
  }
  puts $report "  $last"
}
close $report
