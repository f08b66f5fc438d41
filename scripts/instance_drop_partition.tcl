# Partition drop at an estimated virus load

fconfigure stdout -buffering line
set out $::env(DROP_OUT)
set partition_odb $::env(PARTITION_ODB)
if {![file readable $partition_odb]} {
  puts "FAIL missing database $partition_odb"
  exit 1
}
read_db $partition_odb

# Connect the supplies of cells added after the grid
# Clock and repair buffers carry no supply connection until the finish, and
# without one their current drops out of the analysis (22 of 86 mW at the
# clock stage).
global_connect
source flow/common/libraries.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# Load the logic at one toggle every second cycle
# This stands in for the virus run's activity, which only the sign-off
# command's power check measures on the routed partition.
set activity [expr {[info exists ::env(VIRUS_ACTIVITY)] ? $::env(VIRUS_ACTIVITY) : 0.5}]
set ::env(SIGNOFF_MODE) func
read_sdc constraints/spu_partition.sdc
set_power_activity -global -activity $activity
puts "Partition drop estimate: $partition_odb, global activity $activity"

# Add the macros' virus power
set macro_mw 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set power_mw 2.0 }
    fakeregfile_64x64 { set power_mw 0.5 }
    default { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  set macro_mw [expr {$macro_mw + $power_mw}]
}

# Write the total for the top's analysis
# The macros' own Liberty power is replaced by the virus figures above, so
# only the standard cells' part of the total is kept.
set groups [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
set file [open $out/partition_power_mw.txt w]
puts $file [format "%.3f" [expr {$logic_mw + $macro_mw}]]
close $file
puts [format "Partition power: logic %.3f mW, macros %.3f mW" $logic_mw $macro_mw]

# Solve each rail fed over the partition's own supply pins
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/partition_$net.csv
}
