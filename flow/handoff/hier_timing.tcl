# Top timing on the partition's Liberty view

fconfigure stdout -buffering line
source flow/handoff/load_level.tcl
set sdc $out/${design}_func.sdc
read_sdc $sdc
read_spef $out/${design}_$corner.spef
puts "Hierarchical timing: $design on spu_partition_$corner.lib, $sdc"

# Report the worst paths and give the figures in ps
set prefix $::env(OUT_PREFIX)
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > ${prefix}_hold.rpt
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
puts "FIGURE func $corner setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns"
