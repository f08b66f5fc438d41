# Netlist for gate-level simulation

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Apply a test case's change to the design in this session only
if {[info exists ::env(NETLIST_EDIT)]} {
  source $::env(NETLIST_EDIT)
}

# Drop physical-only cells
# Taps, fillers and decaps have no signal pin and no simulation model, so
# they are left out of the written netlist. The database is not written back.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "gate_netlist: $removed physical-only cells left out"

# Write the netlist
write_verilog $::env(NETLIST_OUT)
puts "gate_netlist: [llength [$block getInsts]] cells written to $::env(NETLIST_OUT)"
