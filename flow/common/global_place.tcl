# Global placement and scan stitching

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/4_scan.odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
read_sdc constraints/$design.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# Keep repair off the cells that synthesis leaves out
# The xp cells are weak and the HB cells are delay cells, and DFFHQx4 has no
# scan twin.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Buffer the ports that the level places itself
if {[file exists flow/$design/port_buffers.tcl]} {
  source flow/$design/port_buffers.tcl
}

# Set the density from the fill of the rows
# Macros take a third of the partition core and most of the cluster, and the
# top has rows only in its spine and west strip, so the target follows the
# cells over the row area and keeps 15 points of headroom.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set fill [expr {$cell_area / $row_area}]
set density [expr {min(0.9, $fill + 0.15)}]
puts "Global placement: row fill [format %.2f $fill], target density [format %.2f $density]"

# Choose the placement effort
# The timing-driven passes took over 20 minutes at the partition's size, so
# they run only with GPL_EFFORT timing, and the later repair does the work.
# CI takes the quick effort, which stops at 25% overflow: its checks need the
# netlist, the chains and the macros, not a finished placement.
switch $::env(GPL_EFFORT) {
  timing { global_placement -timing_driven -routability_driven -density $density }
  quick { global_placement -density $density -overflow 0.25 }
  default { global_placement -routability_driven -density $density }
}

# Release the fixed port buffers for legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

write_db $build/5_global_place.odb
