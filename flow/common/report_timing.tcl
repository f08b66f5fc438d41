# Timing at SS in one sign-off mode

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE_IN)
set mode $::env(SIGNOFF_MODE)
read_db $build/$stage.odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
read_sdc constraints/$design.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Report the worst paths and the totals
estimate_parasitics -placement
set prefix $build/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > ${prefix}_setup_ends.rpt
puts "Timing of $stage in $mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
