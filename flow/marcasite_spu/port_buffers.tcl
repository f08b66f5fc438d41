# Host link port buffers

set block [ord::get_db_block]

# Buffer the host link ports alone
# Their pins stand on the die's south edge below the south partitions, where
# there are no rows, and the link registers sit in the spine. Left to the
# global placer, their ends were pulled over the partitions, and repair_design
# then spent about two seconds a net on wires that can only run on M7.
set other_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![string match host_* $name]} {
    lappend other_nets {*}[get_nets -quiet $name]
  }
}
set_dont_touch $other_nets
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
unset_dont_touch $other_nets

# Find the two south rows of the spine
set die [$block getDieArea]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > [$die dx] / 2} {
    lappend spine_rows [list [$box yMin] [$box xMin] [$row getOrient] [[$row getSite] getWidth]]
  }
}
set spine_rows [lrange [lsort -integer -index 0 $spine_rows] 0 1]

# Fix each buffer straight north of its pin, alternating between the rows
# The pin net then runs up M7 over the partition, and it is kept from repair.
set pins {}
foreach port [get_ports {host_*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set index 0
foreach pin [lsort -integer -index 1 $pins] {
  lassign $pin name pin_x
  set net [[$block findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "port_buffers: $name has [llength $iterms] pins on its net, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  lassign [lindex $spine_rows [expr {$index % 2}]] row_y row_x orient site_width
  set width [[$buffer getMaster] getWidth]
  set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
  $buffer setOrient $orient
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  incr index
}
puts "Port buffers: $index host link buffers fixed in the spine's south rows"
