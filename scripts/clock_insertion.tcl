# Core clock insertion and skew over the cluster

fconfigure stdout -buffering line
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set ::env(SIGNOFF_MODE) func
set ::env(FLAT_CLOCKS) propagated
puts "Clock insertion: core_clk at $::env(CORNER)"
source scripts/flat_load.tcl

# Sort the core clock pins of the registers into flops and SRAMs
set flops {}
set macro_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $ref]} {
    lappend macro_pins $pin
  } else {
    lappend flops $pin
  }
}
puts "Registers on core_clk: [llength $flops] flops, [llength $macro_pins] SRAM clock pins"
if {[llength $flops] == 0} {
  puts "FAIL no flop on core_clk"
  exit 1
}

# Take the late rising arrival at each clock pin, grouped by level
# The arrival counts from the core_clk port through its driving cell, with
# the late derate, as a setup check sees it.
proc level_of {name} {
  if {[regexp {^u_partition_[0-9]+} $name level]} {
    return $level
  }
  return top
}
set arrivals [dict create]
set unclocked 0
foreach pin $flops {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    incr unclocked
    continue
  }
  dict lappend arrivals [level_of [get_full_name $pin]] $arrival
}
if {$unclocked} {
  puts "FAIL $unclocked flops without a core_clk arrival"
  exit 1
}

# Report each level, then the cluster
set failed 0
set all {}
puts [format "%-14s %7s %9s %9s %9s" level flops "min ps" "max ps" "skew ps"]
foreach level [lsort -dictionary [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $level]]
  set all [concat $all $values]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f" $level [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
puts [format "FIGURE %s clock_insertion_ps %.1f clock_skew_ps %.1f" $corner $insertion $skew]

# Report the SRAM clock pins, which the limits leave out
set sram_arrivals {}
foreach pin $macro_pins {
  lappend sram_arrivals [get_property $pin arrival_max_rise]
}
if {[llength $sram_arrivals]} {
  set sram_arrivals [lsort -real $sram_arrivals]
  puts [format "SRAM clock pins: %d from %.1f to %.1f ps" [llength $sram_arrivals] [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
}

# Report the arrival at each partition clock pin
# The hierarchical pin has no timing point of its own, so the first cells
# inside the partition stand for it.
for {set index 0} {$index < $partitions} {incr index} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets u_partition_$index/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $loads] == 0} {
    puts "FAIL no cell on the core_clk pin of u_partition_$index"
    set failed 1
    continue
  }
  set loads [lsort -real $loads]
  puts [format "u_partition_%d/core_clk  %.1f ps at %d first cells (up to %.1f)" $index [lindex $loads 0] [llength $loads] [lindex $loads end]]
}

# Judge insertion at SS and skew at every corner, on parasitics read whole
if {$spef_warnings > 0} {
  puts "FAIL $spef_warnings SPEF lines match nothing in the netlists"
  set failed 1
}
if {$corner eq "SS" && $insertion > $insertion_limit} {
  puts [format "FAIL insertion %.1f ps over %.1f ps at SS" $insertion $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps over %.1f ps at %s" $skew $skew_limit $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS core_clk insertion and skew at $corner"
