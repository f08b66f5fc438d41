# Keep each host link net on its pin's own M7 track over the partition
# The host link guides are one 0.57 um column wide, and the detailed router's
# track assignment packs the nets of a column onto any free track in it, not
# the pins' own. In top-15 host_tx_data[420] and [422] left their pins' tracks
# 1 um from the edge and ran the remaining 198 um on the two tracks beside
# host_tx_data[423], whose pin stands two tracks from each of theirs: 23.3 fF
# of coupling from each side, 54 fF in all against 24 to 28 fF with no
# neighbour beside it, and 426 ps of slew at SS against the 320 ps limit. A
# stronger port buffer doesn't help: on top-15's extracted wires the net read
# 372 ps with BUFx8 and 346 ps with BUFx16f, since the 2.5 kOhm wire sets it.
#
# Every M7 track over a partition under a host link group that the router
# could use and that no pin stands on gets a minimum-width obstruction, over
# the partition's full width, since beyond the group's last pin the
# neighbours still jogged beside it (host_tx_data[509] beside [511], 319 ps
# at SS, with the group's span alone obstructed), from 1.5 um inside the
# partition's south edge to 1.5 um inside its north edge, so that the only
# free tracks there are the pins' own, and those stand at least two tracks
# apart (floorplan.tcl). At the ends the nets keep the freedom to reach their
# pins and buffers. An obstruction of the minimum width keeps the minimum
# spacing; a wider one would take the 0.072 um rule of wide metal from the
# tracks beside it.
#
# Needs: block, tech.

proc host_track_obstructions {} {
  upvar #0 block block tech tech
  set m7 [$tech findLayer M7]
  set pitch [$m7 getPitch]
  set width [$m7 getWidth]
  set half [expr {$width / 2}]
  set dbu [$tech getDbUnitsPerMicron]
  set wide_spacing [expr {round(0.072 * $dbu)}]
  set grid_offset [expr {round(0.016 * $dbu)}]
  set margin [expr {round(1.5 * $dbu)}]

  # The M7 straps, with the spacing of wide metal to a track's wire
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        lappend straps [list [expr {[$box xMin] - $wide_spacing - $half}] [expr {[$box xMax] + $wide_spacing + $half}]]
      }
    }
  }

  # The south row of partitions, which the groups cross
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spu_partition"} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $partitions] == 0} {
    error "host_tracks: no spu_partition instance"
  }
  set south [lindex [lsort -integer -index 1 $partitions] 0 1]
  set partitions [lsearch -all -inline -integer -index 1 $partitions $south]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {![string match host_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $pins] == 0} {
    error "host_tracks: no host link pins"
  }
  set pin_set [dict create]
  foreach x $pins {
    dict set pin_set $x 1
  }

  set count 0
  set free 0
  foreach part $partitions {
    lassign $part px0 py0 px1 py1
    set group {}
    foreach x $pins {
      if {$x > $px0 && $x < $px1} {
        lappend group $x
      }
    }
    if {[llength $group] == 0} continue
    foreach x $group {
      if {($x - $grid_offset) % $pitch != 0} {
        error "host_tracks: host pin at [expr {double($x) / $dbu}] um is off the M7 track grid"
      }
    }
    set x0 [expr {(($px0 - $grid_offset + $pitch - 1) / $pitch) * $pitch + $grid_offset}]
    set x1 [expr {$px1 - $half}]
    set y0 [expr {$py0 + $margin}]
    set y1 [expr {$py1 - $margin}]
    for {set x $x0} {$x <= $x1} {incr x $pitch} {
      if {[dict exists $pin_set $x]} continue
      set blocked 0
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      odb::dbObstruction_create $block $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
      incr count
    }
    incr free [llength $group]
  }
  if {$count == 0} {
    error "host_tracks: no M7 track obstructed over the host link groups"
  }
  puts "Host tracks: $count M7 tracks obstructed over the host link groups, $free pin tracks left free"
}
