# Cluster ECO settings, read by flow/common/eco.tcl

# Repair setup by sizing to a margin of 20 ps
# On top-21's routed database the far scan outputs read +2.4 ps at SS
# before the repair, which a repair to zero leaves alone, and sign-off's
# extraction read the same path 3.0 ps worse than the flow's on top-20. A
# trial of the repair to 20 ps swapped six repeaters to SLVT and read
# +23.8 ps (runs/top-21-scan-wires).
set setup_margin 20
