# Read-back of the constraints of one level in one mode in OpenSTA

fconfigure stdout -buffering line
set mode $::env(HANDOFF_MODE)
source flow/handoff/load_level.tcl
set sdc $out/${design}_$mode.sdc
puts "Read-back: $sdc at $corner"

# Read the constraints and count the messages
log_begin $logs/read_sdc_$mode.log
set status [catch {read_sdc $sdc} message]
log_end
set file [open $logs/read_sdc_$mode.log]
set warnings [regexp -all -line {^(Warning|Error)} [read $file]]
close $file
if {$status} {
  puts "FAIL $sdc does not read: $message"
  exit 1
}
if {$warnings} {
  puts "FAIL $sdc: $warnings warnings, listed in $logs/read_sdc_$mode.log"
  exit 1
}

# Show that the constraints time the level
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] < 2} {
  puts "FAIL $sdc defines the clocks {$clocks}"
  exit 1
}
puts "Constraints $mode: clocks $clocks, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps at $corner"
puts "PASS $sdc read without warnings"
