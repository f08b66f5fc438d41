# Cluster static drop from the bumps to the partition pins

set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE_IN).odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# Legalize the cells in this session, so that each sits on a rail
detailed_placement

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Hold the top's data nets still
# Without a workload their switching would come from a default activity. The
# clocks still toggle, so the top's flops draw their clock power.
read_sdc constraints/marcasite_spu.sdc
set_power_activity -global -activity 0.0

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
# Each source line holds x, y, the pad size and the rail's voltage, so every
# bump is one 16 um pad at its place in the array.
set supply 0.63
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
foreach {net x0 y0 volts} [list VDD 25.0 25.0 $supply VSS 50.0 75.0 0.0] {
  set file [open $build/bumps_$net.vsrc w]
  set count 0
  for {set x $x0} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $y0} {$y < $height} {set y [expr {$y + 100.0}]} {
      puts $file "$x,$y,16.0,$volts"
      incr count
    }
  }
  close $file
  puts "Bumps: $net fed at $count pads"
}

# Solve each rail at SS supply
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc -voltage_file $build/ir_$net.csv
}
