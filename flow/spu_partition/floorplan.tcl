# Partition floorplan

set build $::env(BUILD_DIR)
set read_layout_views 1
source flow/common/libraries.tcl
read_verilog $build/1_synth.v
link_design spu_partition
set block [ord::get_db_block]

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# Measure the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "Area: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Core fixed at RTL freeze
# The specification derives it from the frozen netlist at 54% and 1.7:1.
# Widths step by 0.432 um (sites and M5 tracks) and heights by 2.16 um (rows
# and M4 tracks), so that every macro slot lands on both grids.
set core_width 112.752
set core_height 194.400

# Check the bank stack still fits
set bank_width 16.72
set bank_height 42.0
if {$core_height < 4 * $bank_height + 4.32} {
  error "floorplan: the fixed core is too low for the bank stack"
}

# Create the die with a margin of whole rows and sites
set margin_x 1.296
set margin_y 2.16
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts "Core: [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_ux] x [format %.3f $die_uy] um"
puts "Utilization: [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# Find the banks and the micro-op RAM
set banks {}
set uop_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getName] }
    fakeregfile_64x64 { lappend uop_rams [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $uop_rams] != 1} {
  error "floorplan: expected 8 banks and 1 micro-op RAM, found [llength $banks] and [llength $uop_rams]"
}

# Stack banks 0-3 west (MY) and 4-7 east (R0), from the spine upward
# The stacks stand against the far edge, which leaves the spine end of the
# outer columns to the port registers. Stacked banks stand 0.096 um apart:
# each bank's lowest M4 pin lies 0.048 um above its edge, and abutted on the
# bank below, its wire was 0.048 um from that bank's obstruction, against the
# 0.072 um that M4 wants beside wide metal. The gap is two M4 pitches, which
# keeps every pin on its track.
set west_x $core_lx
set east_x [expr {$core_ux - $bank_width}]
set bank_gap 0.096
for {set slot 0} {$slot < 4} {incr slot} {
  set y [expr {$core_uy - (4 - $slot) * $bank_height - (3 - $slot) * $bank_gap}]
  place_macro -macro_name [lindex $banks $slot] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {$slot + 4}]] -location [list $east_x $y] -orientation R0
}

# Place the micro-op RAM at the spine end of the centre column, by the ring pins
set uop_width 8.36
set uop_x [snap [expr {$core_lx + 0.40 * $core_width - $uop_width / 2}] 0.432]
set uop_y [expr {$core_ly + 8.64}]
place_macro -macro_name [lindex $uop_rams 0] -location [list $uop_x $uop_y] -orientation R0

# Keep logic off the pin sides
# A 3 um soft blockage on each pin side leaves the M4 pin escapes clear during
# global placement, while hold and repair buffers may still legalize into it.
set halo 3.0
set stack_ly [expr {$core_uy - 4 * $bank_height - 3 * $bank_gap}]
create_blockage -soft -region [list [expr {$west_x + $bank_width}] $stack_ly [expr {$west_x + $bank_width + $halo}] $core_uy]
create_blockage -soft -region [list [expr {$east_x - $halo}] $stack_ly $east_x $core_uy]
create_blockage -soft -region [list [expr {$uop_x - $halo}] $uop_y $uop_x [expr {$uop_y + 28.0}]]

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.432 \
  -halo_width_y 0.27

# Pin groups in spine order, west to east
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
set groups [list \
  ingress [port_names {in_valid in_last in_ready in_data[*]}] 0.02 0.34 \
  ring [port_names {ring_in_* ring_out_*}] 0.35 0.47 \
  clocks [port_names {core_rst_n core_clk ring_clk ring_rst_n}] 0.485 0.515 \
  test [port_names {test_mode scan_en partition_id[*] scan_in[*] scan_out[*]}] 0.53 0.58 \
  egress [port_names {out_valid out_last out_ready out_count[*] out_data[*]}] 0.60 0.98]

# Place every pin on the spine edge, alternating M3 and M5 tracks
suppress_message PPL 70
set placed 0
foreach {group names start end} $groups {
  set count [llength $names]
  set step [expr {($end - $start) * $core_width / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$core_lx + $start * $core_width + ($index + 0.5) * $step}]
    if {$index % 2 == 0 && $group ne "clocks"} {
      set x [expr {[snap [expr {$x - 0.009}] 0.036] + 0.009}]
      place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.4} -force_to_die_boundary
    } else {
      set x [expr {[snap [expr {$x - 0.012}] 0.048] + 0.012}]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
    }
    incr index
  }
  puts "Pins: $group $count"
  incr placed $count
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: placed $placed of [llength [$block getBTerms]] pins"
}

write_db $build/2_floorplan.odb
