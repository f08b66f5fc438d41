# Flat timing of the cluster

fconfigure stdout -buffering line
puts "Flat timing: $::env(SIGNOFF_MODE) at $::env(CORNER)"
source scripts/flat_load.tcl

# Write the worst paths and the unconstrained points
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay max -format end -group_path_count 500 -slack_max 0 -digits 1 > ${prefix}_setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 500 -slack_max 0 -digits 1 > ${prefix}_hold_ends.rpt
check_setup -verbose > ${prefix}_check_setup.rpt
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt

# Count the drivers without parasitics that drive a load
# Extraction leaves out nets that drive nothing, so only a loaded one points
# at a net that the two levels' files spell differently.
set file [open ${prefix}_annotation.rpt]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
  puts "FAIL no driver count in ${prefix}_annotation.rpt"
  exit 1
}
set loaded 0
foreach line [lrange $lines 1 $unannotated] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    puts "FAIL unread driver in ${prefix}_annotation.rpt: $line"
    exit 1
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      incr loaded
      break
    }
  }
}
puts "Parasitics: [expr {$unannotated - $loaded}] unannotated drivers drive nothing, $loaded drive a load"

# Give the figures in ps and judge them
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
puts "FIGURE $mode $corner setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns"
set failed 0
if {$spef_warnings > 0} {
  puts "FAIL $spef_warnings SPEF lines match nothing in the netlists"
  set failed 1
}
if {$loaded > 0} {
  puts "FAIL $loaded loaded drivers without parasitics"
  set failed 1
}
if {$setup_wns < 0} {
  puts "FAIL setup at $corner in $mode: WNS $setup_wns ps, TNS $setup_tns ps"
  set failed 1
}
if {$hold_wns < 0} {
  puts "FAIL hold at $corner in $mode: worst $hold_wns ps, TNS $hold_tns ps"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS flat timing at $corner in $mode"
