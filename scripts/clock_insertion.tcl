# Core clock insertion and skew over the cluster

fconfigure stdout -buffering line
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set ::env(SIGNOFF_MODE) func
set ::env(FLAT_CLOCKS) propagated
puts "Clock insertion: core_clk at $::env(CORNER)"
source scripts/flat_load.tcl

# Collect the clock pins that the skew and insertion cover
# They are the clock pins of every core_clk flop and SRAM of the cluster.
# Clock gates are not registers and stay out.
set sinks {}
set sram_count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $ref]} {
    incr sram_count
  }
  lappend sinks $pin
}
puts "Registers on core_clk: [expr {[llength $sinks] - $sram_count}] flops, $sram_count SRAM clock pins"
if {[llength $sinks] == $sram_count} {
  puts "FAIL no flop on core_clk"
  exit 1
}
if {$sram_count == 0} {
  puts "FAIL no SRAM clock pin on core_clk"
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
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
  dict lappend arrivals [level_of [get_full_name $pin]] [list $kind $arrival [get_full_name $pin]]
}
if {$unclocked} {
  puts "FAIL $unclocked register clock pins without a core_clk arrival"
  exit 1
}

# Report each level, then the cluster
set failed 0
set all {}
set named {}
puts [format "%-14s %7s %6s %9s %9s %9s %9s" level flops SRAMs "min ps" "max ps" "skew ps" "SRAM max"]
foreach level [lsort -dictionary [dict keys $arrivals]] {
  set entries [dict get $arrivals $level]
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set srams [lsort -real [lmap entry [lsearch -all -inline -index 0 $entries sram] {lindex $entry 1}]]
  set all [concat $all $values]
  lappend named {*}$entries
  puts [format "%-14s %7d %6d %9.1f %9.1f %9.1f %9s" $level [expr {[llength $values] - [llength $srams]}] [llength $srams] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [expr {[llength $srams] ? [format %.1f [lindex $srams end]] : "-"}]]
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
set named [lsort -real -index 1 $named]
puts [format "Earliest %s at %.1f ps, latest %s at %.1f ps" [lindex $named 0 2] [lindex $named 0 1] \
  [lindex $named end 2] [lindex $named end 1]]
puts [format "FIGURE %s clock_insertion_ps %.1f clock_skew_ps %.1f" $corner $insertion $skew]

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
