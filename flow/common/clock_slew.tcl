# Clock pin slew on the extracted parasitics of a routed database
#
# The clock tree stage builds its tree on estimated wires. Once routed, a
# register that the tree hung on a branch net, beside that net's leaf
# buffers, can sit at the end of a long resistive wire: on top-28, the
# register u_host_tx/host_tx_data[33] hung on the host transmit tree's
# level-2 net, 25 um from that net's BUFx12 driver and 1.4 um from one of
# its leaf buffers, and read 67.8 ps of clock slew at SS on the flow's
# extraction and 63.4 ps at TT in sign-off, against the specification's
# 60 ps (signoff-09). Leaf buffers that legalization had put 60 um from
# their registers read 55 to 57 ps there. These procedures find such pins
# and repair them, and the stage after the route checks them.

# Clock pins of every register, SRAM and partition with their worst slew,
# slowest first, as {slew_ps pin} pairs
proc clock_pin_slews {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max] $pin]
  }
  if {[llength $rows] == 0} {
    error "clock slew: no register clock pin found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# The next larger clock buffer of the same threshold, or "" at the largest
proc next_clock_buffer {master} {
  set sizes {BUFx8 BUFx12 BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return "[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor"
}

# Repair each clock pin whose slew is over the limit (ps) at the slowest
# corner loaded. A pin on a branch net, one that also drives clock
# buffers, moves to the output net of the nearest of those buffers, so
# that every register hangs on a leaf. The driver of a leaf net is sized
# up, one size at a time, until the pin is under the limit or the largest
# buffer is reached. Returns the names of the nets whose pins changed;
# those nets need their wires estimated again.
proc repair_clock_pin_slew {block limit} {
  set changed {}
  set moved 0
  set resized 0
  foreach row [clock_pin_slews] {
    lassign $row slew pin
    if {$slew <= $limit} {
      break
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "clock slew: [get_full_name $pin] has no pin in the database"
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set driver ""
    set buffers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[string match {BUFx*} [[[$other getInst] getMaster] getName]]} {
        lappend buffers [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock slew: [$net getName] has no driver"
    }
    lassign [$inst getLocation] x y
    if {[llength $buffers] > 0} {
      set nearest ""
      set best 1e12
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $buffer
        }
      }
      set leaf [[$nearest findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf
      lappend changed [$net getName] [$leaf getName]
      incr moved
      puts [format "Clock slew: %s %.1f ps on branch net %s, moved to leaf net %s, %.1f um away, now %.1f ps" \
              [get_full_name $pin] $slew [$net getName] [$leaf getName] [expr {$best / 1000.0}] [get_property $pin slew_max]]
      continue
    }
    set buffer [$driver getInst]
    while {[get_property $pin slew_max] > $limit} {
      set master [[$buffer getMaster] getName]
      set larger [next_clock_buffer $master]
      if {$larger eq ""} {
        break
      }
      # Each corner's library holds the cell: any of them names the master
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$larger] 0]
      incr resized
      puts [format "Clock slew: %s %.1f ps on leaf net %s, driver %s from %s to %s, now %.1f ps" \
              [get_full_name $pin] $slew [$net getName] [$buffer getName] $master $larger [get_property $pin slew_max]]
    }
  }
  puts "Clock slew: $moved pins moved to a leaf, $resized driver sizes up, limit $limit ps"
  return [lsort -unique $changed]
}

# Print the worst clock pin slew and fail over the limit (ps)
proc check_clock_pin_slew {limit label} {
  set rows [clock_pin_slews]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  lassign [lindex $rows 0] slew pin
  puts [format "Clock slew: %s worst %.1f ps at %s, %d of %d clock pins over %.1f ps" \
          $label $slew [get_full_name $pin] $over [llength $rows] $limit]
  if {$over > 0} {
    error "clock slew: $over clock pins over $limit ps on $label, the worst [format %.1f $slew] ps at [get_full_name $pin]"
  }
}
