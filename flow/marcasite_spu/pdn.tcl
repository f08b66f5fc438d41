# Cluster power grid

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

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

# M7 straps of each rail every 5.4 um over the whole cluster
# The partition's M6 pins repeat every 5.4 um for each rail, so every M7
# strap crosses every pin of its rail. The ground strap stands at 1.554 um
# into each period and the power strap 2.7 um after it, which leaves the
# partition clock pins (2.14 to 3.67 um into the period) between the two,
# where the H-tree's legs come down.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.554

# M7 strap pair on each partition column's centre line
# Drop analysis draws a hardened block's current at the middle of each of its
# pin shapes, which for these pins is the partition's centre line, and the
# current then ran up to 2.7 um along the pin to the nearest via. A pair of
# 0.288 um straps, power 0.216 um west of the centre line and ground 0.144 um
# east of it, takes it up at once. The pair stands between the partition's
# two clock pins.
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    set box [[$inst findITerm VDD] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  }
}
foreach centre [lsort -unique -real $centres] {
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.072 -pitch 100.0 -offset [expr {$centre - 0.216}] \
    -starts_with POWER -number_of_straps 1
}

# M8 rows and M9 columns on the bump array
set upper_grid core
source flow/marcasite_spu/upper_straps.tcl

# Vias up to M7
# The M6-M7 arrays stand at 77 nm in both directions, the deck's 45 nm
# spacing between 32 nm cuts, which gives 28 cuts where a strap crosses a
# pin or an M6 strap. pdngen's own pitch leaves them 34 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.077 0.077}

# Partition pins on M6 up to the M7 straps
define_pdn_grid -name partitions -macro -cells spu_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.077 0.077}

pdngen

# Check that the host link pins and the partition clock pins are clear of the M7 straps
# A host link pin under a strap has no way out, and a strap over a clock pin
# keeps the H-tree's leg from coming down onto it.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[string match host_* [$bterm getName]]} {
    lappend pins [list [$bterm getName] [[lindex [$bterm getBPins] 0] getBBox]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    foreach clock {core_clk ring_clk} {
      lappend pins [list [$inst getName]/$clock [[$inst findITerm $clock] getBBox]]
    }
  }
}
set covered {}
foreach pin $pins {
  lassign $pin name box
  foreach strap $straps {
    lassign $strap x0 x1
    if {[$box xMax] + 40 > $x0 && [$box xMin] - 40 < $x1} {
      lappend covered $name
      break
    }
  }
}
puts "Grid: [llength $straps] M7 straps, [llength $pins] host link and partition clock pins, [llength $covered] under a strap"
if {[llength $covered]} {
  error "pdn: pins under M7 straps: [lrange $covered 0 9]"
}

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
