# Link-up register with its D pin open

# Trace host_tx_link_up back through buffers to its register and disconnect
# the register's D pin, so that reset can no longer set it.
set net [[$block findBTerm host_tx_link_up] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "reset_open_link_up: host_tx_link_up has no driver"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set register $inst
  } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "reset_open_link_up: host_tx_link_up is driven by $master_name"
  }
}
if {$register eq ""} {
  error "reset_open_link_up: no register behind host_tx_link_up"
}
[$register findITerm D] disconnect
puts "reset_open_link_up: D pin of [$register getName] disconnected"
