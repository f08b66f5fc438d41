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
set upper_grid core
source flow/marcasite_spu/upper_straps.tcl

# Vias up to M7
# The cut pitch keeps the M6-M7 via arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partition pins on M6 up to the M7 straps
define_pdn_grid -name partitions -macro -cells spu_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
