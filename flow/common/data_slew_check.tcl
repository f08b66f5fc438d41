# Data pin slew of a routed stage on its own extraction
#
# Fails if any input pin of a data net is over DATA_SLEW_LIMIT (ps), or any
# pin over its slew limit, at the slowest corner loaded
# (flow/common/data_slew.tcl). On signoff-10's top, the flow's extraction
# read u_distributor/u_west_queue/_1459_/A at 329.6 ps at SS, as sign-off
# did.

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
  error "data slew: $spef is missing"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source flow/common/data_slew.tcl
report_check_types -max_slew -violators
check_data_pin_slew [ord::get_db_block] $::env(DATA_SLEW_LIMIT) "$design $stage at $corners"
