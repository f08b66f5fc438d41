# Partition power grid

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails and core straps, block pins on M6
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the M6 pitch shorten the M2 rail runs between vias, where
# most of the partition's drop lay at the crossbar and the lane clock buffers.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add an M5 pair in the pin-side halo of each bank column
# The SRAM input registers and the SRAM clock buffers stand in these halos,
# on rail stubs that the regular straps feed from one side only, 2 um away,
# where the estimate read up to 0.42% at 1.25 times the first pass's power.
# The pair stands 0.7 um from the macro edge, clear of the M4 pin escapes.
# A pair runs the full height of the core, so only macros against the core's
# side edges get one. Beside the micro-op RAM it cut through the crossbar's
# M5 tracks and lengthened a 53 um net in the centre column by half.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1000.0}]
set halo_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    continue
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / max($pins, 1)}]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set centre [expr {[$box xMax] / 1000.0 + 0.76}]
  } else {
    set centre [expr {[$box xMin] / 1000.0 - 1.0}]
  }
  lappend halo_offsets [format %.3f [expr {$centre - $core_lx}]]
}
foreach offset [lsort -unique -real $halo_offsets] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank grid
# Each bank draws its current from M4 rails 16.7 um long, and the drop lies
# in those rails and their vias to M5, so the M5 straps over the banks stand
# at 1.08 um, twice the former density. The 0.1 um offset keeps the last VSS
# strap on the rails, which end 0.048 um inside the bank's edge.
define_pdn_grid -name banks -macro -cells {fakeram_256x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.1
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Micro-op RAM grid
# The micro-op RAM held the partition's worst drop with four M5 straps over
# it (0.44% on the placed partition), so its M5 straps stand at 0.54 um.
define_pdn_grid -name uop_ram -macro -cells {fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid uop_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid uop_ram -layers {M4 M5}
add_pdn_connect -grid uop_ram -layers {M5 M6}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
