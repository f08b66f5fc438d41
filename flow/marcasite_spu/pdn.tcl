# Cluster power grid

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine and strip cells: rails and straps up to M6
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole cluster, down to the partition pins
# The straps stand every 5.4 um from 0.6 um, so that none covers a partition
# clock pin (1.9 to 3.4 um into that period), where the H-tree's legs come
# down.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 0.6

# M8 rows and M9 columns on the bump array
# VDD bumps stand at x = 25 + 50i and VSS bumps at x = 50 + 50i, so each M9
# column carries the rail of the bumps above it, 25 um from the next. The
# offset is to the first strap's centre, and pdngen starts with the ground
# unless told otherwise, which had put each rail under the other's bumps.
set m9_width 3.2
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {25.0 - $m9_width}] -pitch 50.0 -offset 25.0 -starts_with POWER

# Vias between the layers
# The cut pitches keep the M6-M7 and M8-M9 via arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition pins on M6 up to the M7 straps
define_pdn_grid -name partitions -macro -cells spu_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
