# Netlist and layout abstract of one level

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL $::env(HANDOFF_ODB) holds [$block getName], not $design"
  exit 1
}

# Write the netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
puts "Handoff: wrote $out/$design.v"

# Write the abstract with every routing layer in use blocked
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "Handoff: wrote $out/$design.lef"
