# Partition netlist for the gate-level BIST run

read_db $::env(NETLIST_ODB)

# Leave out the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Netlist: $::env(NETLIST_OUT)"
