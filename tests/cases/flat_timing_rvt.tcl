#!/usr/bin/env tclsh
# All-RVT copy of a netlist

if {$argc != 2} {
  puts stderr "usage: flat_timing_rvt.tcl NETLIST OUT"
  exit 2
}
lassign $argv source out

# Move every standard cell to its RVT twin, so that paths and clock trees slow down
set file [open $source]
set text [read $file]
close $file
set count [regsub -all {_ASAP7_75t_(SL|L)\M} $text {_ASAP7_75t_R} text]
set file [open $out w]
puts -nonewline $file $text
close $file
puts "All-RVT netlist: $count cells moved to RVT in $out"
