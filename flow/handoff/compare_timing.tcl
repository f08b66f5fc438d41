# Hierarchical against flat timing of the top

set folder [lindex $argv 0]

# Take one figure from a session's FIGURE line
proc figure {file corner name} {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^FIGURE func $corner .*\\m$name (\\S+)" $text -> value]} {
    puts "FAIL no $name at $corner in $file"
    exit 1
  }
  return $value
}

# Compare setup at SS and hold at FF
foreach {check corner name} {setup SS setup_wns_ps hold FF hold_wns_ps} {
  set hierarchical [figure $folder/hier_$corner.log $corner $name]
  set flat [figure $folder/flat_$corner.log $corner $name]
  set difference [format %.1f [expr {$hierarchical - $flat}]]
  puts "FIGURE handoff_${check}_func_$corner hierarchical_ps $hierarchical flat_ps $flat difference_ps $difference"
}
puts "PASS hierarchical and flat timing compared"
