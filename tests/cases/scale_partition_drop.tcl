#!/usr/bin/env tclsh
# Partition drop scaled for the instance drop check

if {$argc != 3} {
  puts stderr "usage: scale_partition_drop.tcl FROM_FOLDER TO_FOLDER FACTOR"
  exit 2
}
lassign $argv from to factor
set supply 0.63

# Multiply the partition's own drop at each point
foreach rail {VDD VSS} {
  set input [open $from/partition_$rail.csv]
  set output [open $to/partition_$rail.csv w]
  puts $output [gets $input]
  set count 0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {$rail eq "VDD"} {
      set volts [expr {$supply - $factor * ($supply - $volts)}]
    } else {
      set volts [expr {$factor * $volts}]
    }
    puts $output [join [lreplace $fields end end [format %.6f $volts]] ,]
    incr count
  }
  close $input
  close $output
  puts "Scaled $count $rail points by $factor"
}
file copy -force $from/partition_power_mw.txt $to/partition_power_mw.txt
