# Data pin slew on the extracted parasitics of a routed database
#
# The ECO repairs slew before its route, on global-route estimates for the
# nets it changes. Its second repair, on the extracted parasitics of
# signoff-10's top, put a BUFx16f beside the BUFx12f driver of
# u_distributor/u_west_queue/_0801_, a net whose loads spread 165 um along
# the spine. The new 160 um net was then routed on M2 and M3 with jogs, and
# its four far loads read 318.5 to 329.6 ps at SS, on the flow's extraction
# as in sign-off, against the specification's 320 ps (signoff-10). Such a
# wire is resistive, so its slew hardly follows the driver's size. These
# procedures find the load pins over a threshold on a routed database's
# extraction and give each such net a repeater halfway to its far loads, and
# the stage after the route checks every pin against the limit.

# Centre of a cell in database units
proc data_slew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name of a database pin as the timer reads it
proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets whose input pins read over the threshold (ps) at the slowest corner
# loaded, as {net {pins}} pairs, worst first. Clock nets, which the clock
# pin slew repair serves, and power nets are left out.
proc data_slew_nets {block threshold} {
  set worst [dict create]
  set over [dict create]
  foreach pin [get_pins -filter "direction == input" */*] {
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "data slew: [get_full_name $pin] has no pin in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
    dict lappend over $name $iterm
  }
  set rows {}
  dict for {name pins} $over {
    lappend rows [list [dict get $worst $name] [$block findNet $name] $pins]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Give each net with input pins over the threshold (ps) a repeater
# The loads farther from the driver than half the farthest one's distance
# move to a new buffer of the given cell, placed halfway between the driver
# and their centre, so that each of the two wires has about half the length.
# A net whose far loads lie within min_span (um) of its driver is left as it
# is and reported, since halving a short wire gains little. Returns the
# names of the nets whose pins changed.
proc repair_data_pin_slew {block threshold cell min_span} {
  set changed {}
  set repaired 0
  set index 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach row [data_slew_nets $block $threshold] {
    lassign $row worst net pins
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts [format "Data slew: %s %.1f ps has no cell driver, left as it is" [$net getName] $worst]
      continue
    }
    lassign [data_slew_centre [$driver getInst]] dx dy
    set farthest 0
    foreach load $loads {
      lassign [data_slew_centre [$load getInst]] lx ly
      set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$farthest < $min_span * $dbu} {
      puts [format "Data slew: %s %.1f ps, loads within %.1f um of the driver, left as it is" \
              [$net getName] $worst [expr {double($farthest) / $dbu}]]
      continue
    }
    set far {}
    set far_terms {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [data_slew_centre [$load getInst]] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $farthest / 2} {
        lappend far [get_pins [sta_pin_name $load]]
        lappend far_terms $load
        incr sx $lx
        incr sy $ly
      }
    }
    set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
    while {[$block findInst "data_slew_buffer_$index"] ne "NULL"} {
      incr index
    }
    set name "data_slew_buffer_$index"
    set before [$net getName]
    insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] \
      -buffer_name $name -net_name "data_slew_net_$index"
    # The command may add a number to the names given: find the buffer
    # as the new driver of a far load
    set out [[lindex $far_terms 0] getNet]
    set inst ""
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [$out getName] eq $before || [[$inst getMaster] getName] ne [get_name $cell]} {
      error "data slew: no new buffer drives the far loads of $before after insert_buffer"
    }
    set name [$inst getName]
    incr index
    lappend changed $before [$out getName]
    incr repaired
    puts [format "Data slew: %s %.1f ps at %d pins, %d of %d loads %.1f um away moved to %s at (%.1f, %.1f) um" \
            $before $worst [llength $pins] [llength $far] [llength $loads] \
            [expr {double($farthest) / $dbu}] $name $x $y]
  }
  puts "Data slew: $repaired nets given a repeater, threshold $threshold ps"
  return [lsort -unique $changed]
}

# Print the worst data pin slew and fail over the limit (ps)
proc check_data_pin_slew {block limit label} {
  set rows [data_slew_nets $block $limit]
  set over 0
  foreach row $rows {
    lassign $row worst net pins
    incr over [llength $pins]
    puts [format "Data slew: %s %.1f ps at %d pins, first %s" [$net getName] $worst [llength $pins] \
            [sta_pin_name [lindex $pins 0]]]
  }
  set count [sta::max_slew_violation_count]
  puts "Data slew: $label, $over data pins over $limit ps, $count pins over their slew limit"
  if {$over > 0 || $count > 0} {
    error "data slew: $over data pins over $limit ps and $count pins over their slew limit on $label"
  }
}
