# Netlist and estimated parasitics of a placed level

fconfigure stdout -buffering line
set odb_file $::env(VIEW_ODB)
set out $::env(VIEW_OUT)
if {![file readable $odb_file]} {
  puts "FAIL missing database $odb_file"
  exit 1
}
read_db $odb_file
source flow/common/libraries.tcl
source $platform/setRC.tcl

# Estimate the wires from the placement
# These stand in for extracted parasitics until the level is routed and
# signed off, so every figure timed on them is an estimate.
estimate_parasitics -placement -spef_file $out.spef

# Write the netlist without supplies
write_verilog $out.v
puts "Views of [[ord::get_db_block] getName] from $odb_file: $out.v, $out.spef (placement estimate)"
