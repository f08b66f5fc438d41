# Constraints of one level in one mode

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_STAGE)
read_db $::env(HANDOFF_ODB)
source flow/common/libraries.tcl

# Read the sign-off constraints of this mode at SS
# The port budgets count from the mean register clock arrival once the tree
# is built, so the written file names the reference register of each clock.
# The parasitics are read again once the loads are set.
set ::env(SIGNOFF_MODE) $mode
regexp {^(\d+)_} $stage -> stage_number
set tree [expr {$stage_number >= 7}]
if {$tree} {
  set ::clock_tree_built 1
}
read_spef $out/${design}_SS.spef
read_sdc constraints/$design.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
read_spef $out/${design}_SS.spef

# Write them with every value resolved
write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "Handoff: wrote $out/${design}_$mode.sdc"
