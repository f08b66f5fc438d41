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
# The bands go in one command that names a net for each strap, since
# pdngen drops without a message a strap that stands 2 um or less from one
# of an earlier command.
set m9_nets [concat [lrepeat 8 VDD] [lrepeat 8 VSS]]
add_pdn_stripe -grid $upper_grid -layer M9 -nets $m9_nets -width 2.0 -spacing 1.125 -pitch 50.0 -offset 12.5

# Vias from the M7 straps up
# The M8-M9 cut pitch keeps the V8 arrays at the deck's spacing.
add_pdn_connect -grid $upper_grid -layers {M7 M8}
add_pdn_connect -grid $upper_grid -layers {M8 M9} -cut_pitch 0.114
