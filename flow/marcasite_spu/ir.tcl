# Cluster static drop from the bumps to the partition pins

set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE_IN).odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Load each partition with its macros' virus power
# Eight banks at 2.0 mW and the micro-op RAM at 0.5 mW, estimates without
# the partition's own logic, which its own drop budget covers.
set partition_mw [expr {8 * 2.0 + 0.5}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  }
}

# Write the bump feed points
# Each 16 um pad lands on the M9 strap under it, modelled as five points
# 4 um apart along the strap.
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
foreach {net x0 y0} {VDD 25.0 25.0 VSS 50.0 75.0} {
  set file [open $build/bumps_$net.vsrc w]
  set count 0
  for {set x $x0} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $y0} {$y < $height} {set y [expr {$y + 100.0}]} {
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y > 0 && $point_y < $height} {
          puts $file "$x $point_y 0.0"
          incr count
        }
      }
    }
  }
  close $file
  puts "Bumps: $net fed at $count points"
}

# Solve each rail at SS supply
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc -voltage_file $build/ir_$net.csv
}
