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
set block [ord::get_db_block]

# Estimate clock wires on the layers that each level's tree is routed on
if {[$block getName] eq "spu_partition"} {
  set_wire_rc -clock -layer M5
} else {
  set_wire_rc -clock -layers {M6 M7}
}

# Rename each net that shares its name with a cell
# The SPEF names a net's inner nodes after the net, and the reader takes such
# a node for a pin of the cell of that name, which drops the net's wire.
# Only these views carry the new names.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that share a cell's name"

# Estimate the wires from the placement
# These stand in for extracted parasitics until the level is routed and
# signed off, so every figure timed on them is an estimate.
estimate_parasitics -placement -spef_file $out.spef

# Write the netlist without supplies
write_verilog $out.v
puts "Views of [$block getName] from $odb_file: $out.v, $out.spef (placement estimate)"
