# Cluster upper grid on M8 and M9

# M8 rows
# The deck allows M8 and M9 at most 2.0 um wide and wants 1.0 um between
# long straps, so the rows are as wide and as close as that permits. The
# offset keeps the outer rows inside the ends of the M7 straps, so that
# upper_grid.tcl can rebuild them on a routed top without touching M7.
add_pdn_stripe -grid $upper_grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

# M9 columns, eight of each rail in every 50 um
# Each rail takes the 25 um band around its bump column, and one strap of
# each band lies on the column itself, where the sign-off feed points are.
# pdngen starts with the ground unless told otherwise, which would put
# each rail under the other's bumps.
for {set strap 0} {$strap < 8} {incr strap} {
  set offset [expr {12.5 + 3.125 * $strap}]
  add_pdn_stripe -grid $upper_grid -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset -starts_with POWER
}

# Vias from the M7 straps up
# The M8-M9 cut pitch keeps the V8 arrays at the deck's spacing.
add_pdn_connect -grid $upper_grid -layers {M7 M8}
add_pdn_connect -grid $upper_grid -layers {M8 M9} -cut_pitch 0.114
