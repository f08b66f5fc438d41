# Cluster floorplan

set build $::env(BUILD_DIR)
set read_layout_views 1
source flow/common/libraries.tcl
read_verilog $build/1_synth.v
link_design marcasite_spu
set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# Cluster fixed at RTL freeze
# Columns step by 1.728 um, a whole number of sites and of M3, M5 and M7
# tracks, and rows by 2.16 um, so every partition sees the top's tracks
# alike. At 0.432 um steps the M7 tracks shifted by 48 nm from one column to
# the next, and the west column's clock pins found no access point (DRT-0073).
set partition_master [$db findMaster spu_partition]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
if {abs($partition_width - 115.344) > 0.0005 || abs($partition_height - 198.720) > 0.0005} {
  error "floorplan: the partition view is $partition_width x $partition_height um, not the frozen 115.344 x 198.720 um"
}
set strip 15.12
set pitch 124.416
set die_width 503.712
set spine_y 198.720
set north_y 239.760
set die_height 438.480
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts "Cluster: [format %.3f $die_width] x [format %.3f $die_height] um, partition pitch [format %.3f $pitch] um, channel [format %.3f [expr {$pitch - $partition_width}]] um"

# Place the partitions, south row mirrored so both rows face the spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 partitions, found [llength $partitions]"
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$strip + $column * $pitch}]
  place_macro -macro_name u_partition_$column -location [list $x 0] -orientation MX
  place_macro -macro_name u_partition_[expr {$column + 4}] -location [list $x $north_y] -orientation R0
}

# Keep rows only in the spine and the west strip south of it
# The channels and the strip north of the spine hold no cells, so their rows
# are removed rather than blocked, and they get no taps either. The two rows
# on the die's south edge go too, since a rail on the edge gets no via.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_sites [expr {int(round($strip * 1000 / $site_width))}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set y_um [expr {$y / 1000.0}]
  if {$y_um >= $spine_y && $y_um + 0.27 <= $north_y} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$y_um >= 0.54 && $y_um + 0.27 <= $spine_y} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $strip_sites $site_width
  }
}

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.432 \
  -halo_width_y 0.27

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread a pin group along one edge between two offsets in um
suppress_message PPL 70
proc place_group {names edge layers start end} {
  upvar #0 die_width die_width die_height die_height
  set count [llength $names]
  set step [expr {($end - $start) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $layer {
      M3 { set grid 0.036; set offset 0.009; set width 0.018 }
      M4 { set grid 0.048; set offset 0.012; set width 0.024 }
      M5 { set grid 0.048; set offset 0.012; set width 0.024 }
      M6 { set grid 0.064; set offset 0.016; set width 0.032 }
      M7 { set grid 0.064; set offset 0.016; set width 0.032 }
    }
    set along [expr {[snap [expr {$along - $offset}] $grid] + $offset}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size [list $width 0.4] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size [list 0.4 $width] -force_to_die_boundary
    }
    incr index
  }
  puts "Pins: [llength $names] on the $edge edge from [format %.1f $start] to [format %.1f $end] um"
}

# Spread a host link group over the M7 tracks clear of the M7 straps
# A host link net has only M7 over the partition, so a pin under one of the
# grid's straps (pdn.tcl: 0.544 um wide, one every 2.7 um from 1.554 um, and
# a pair over the partition's centre line from 0.36 um west of it to 0.288 um
# east) has no way out. Tracks within 0.4 um of a strap's centre line, or
# 0.2 um of the pair, stay free.
proc place_host_group {names start end centre} {
  set tracks {}
  for {set along [expr {[snap [expr {$start - 0.016}] 0.064] + 0.016}]} {$along <= $end} {set along [expr {$along + 0.064}]} {
    set phase [expr {fmod($along - 1.554 + 2.7, 2.7)}]
    if {min($phase, 2.7 - $phase) > 0.4 && ($along < $centre - 0.56 || $along > $centre + 0.488)} {
      lappend tracks $along
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "floorplan: $count host link pins for [llength $tracks] free M7 tracks"
  }
  set index 0
  foreach name $names {
    set along [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $name -layer M7 -location [list $along 0] -pin_size {0.032 0.4} -force_to_die_boundary
    incr index
  }
  puts "Pins: $count host link pins on M7 from [format %.1f $start] to [format %.1f $end] um, [llength $tracks] free tracks"
}

# Host links on M7 over the two middle south partitions
set rx_x [expr {$strip + $pitch}]
set tx_x [expr {$strip + 2 * $pitch}]
place_host_group [port_names {host_rx_valid[*] host_rx_last[*] host_rx_tag[*] host_rx_credit host_rx_link_up host_rx_data[*]}] [expr {$rx_x + 1.0}] [expr {$rx_x + $partition_width - 1.0}] [expr {$rx_x + $partition_width / 2}]
place_host_group [port_names {host_tx_valid[*] host_tx_last[*] host_tx_tag[*] host_tx_count[*] host_tx_credit host_tx_link_up host_tx_data[*]}] [expr {$tx_x + 1.0}] [expr {$tx_x + $partition_width - 1.0}] [expr {$tx_x + $partition_width / 2}]

# Clocks at the southwest corner, resets, ring and test up the west edge
place_group [port_names {core_clk ring_clk}] south M5 4.0 8.0
place_group [port_names {core_rst_n ring_rst_n}] west {M4 M6} 4.0 8.0
place_group [port_names {ring_in_* ring_out_*}] west {M4 M6} 12.0 [expr {$spine_y - 4.0}]
place_group [port_names {test_mode scan_en scan_in[*] scan_out[*]}] west {M4 M6} [expr {$spine_y + 1.0}] [expr {$north_y - 1.0}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced pins left unplaced"
}

write_db $build/2_floorplan.odb
