# Clock pin slew of a routed stage on its own extraction
#
# Fails if any register, SRAM or partition clock pin is over CLOCK_SLEW_LIMIT
# (ps) at the slowest corner loaded (flow/common/clock_slew.tcl). The flow's
# extraction and sign-off's differ: on top-28, u_host_tx/host_tx_data[33]
# read 67.8 ps at SS here and 63.4 ps at TT in sign-off (signoff-09).

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE_IN)
read_db $build/$stage.odb
if {[file exists flow/$design/corners.tcl]} {
  source flow/$design/corners.tcl
} else {
  source flow/common/corners.tcl
}
source $platform/setRC.tcl
set ::clock_tree_built 1
set spef $build/$stage.spef
if {![file exists $spef]} {
  error "clock slew: $spef is missing"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source flow/common/clock_slew.tcl
check_clock_pin_slew $::env(CLOCK_SLEW_LIMIT) "$design $stage at $corners"
