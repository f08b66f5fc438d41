# Partition ECO settings, read by flow/common/eco.tcl

# Repair setup to a margin of 15 ps
# Repaired to zero, partition-34's ECO read +2.2 ps at SS after sizing six
# cells, and the routed and extracted result read -4.8 ps at SS into
# g_bank[4].u_bank/data_pin[4] and -1.6 ps into
# u_stripe/g_entry[1].stored_data[102], read as sign-off reads (the
# parasitics before the constraints). Partition-31 had +8.2 ps there with
# the same RTL and other scan chains.
set setup_margin 15
