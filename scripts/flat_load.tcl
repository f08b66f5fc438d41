# Flat cluster in OpenSTA

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set clocks $::env(FLAT_CLOCKS)
set partition_netlist $::env(PARTITION_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set partitions 8

# Take each level's parasitics at this corner, where % stands for it
set partition_spef [string map [list % $corner] $::env(PARTITION_SPEF)]
set top_spef [string map [list % $corner] $::env(TOP_SPEF)]

# Fail on a missing input rather than time a partial design
foreach file [list $partition_netlist $top_netlist $partition_spef $top_spef] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
if {$clocks ni {ideal propagated}} {
  puts "FAIL FLAT_CLOCKS is $clocks, not ideal or propagated"
  exit 1
}

# Read the cells and macros at this corner
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]]
  if {[llength $libs] == 0} {
    puts "FAIL no $vt Liberty at corner $corner"
    exit 1
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with every copy of the partition
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design marcasite_spu]} {
  puts "FAIL the cluster does not link"
  exit 1
}
for {set index 0} {$index < $partitions} {incr index} {
  set copy [get_cells -quiet u_partition_$index]
  if {[llength $copy] != 1 || [get_property $copy ref_name] ne "spu_partition"} {
    puts "FAIL u_partition_$index is not a linked copy of spu_partition"
    exit 1
  }
}

# Fail on a cell without a timing model, taps aside
set instances 0
set known [dict create spu_partition 1]
set unknown [dict create]
foreach cell [get_cells -hierarchical *] {
  incr instances
  set ref [get_property $cell ref_name]
  if {[dict exists $known $ref] || [string match TAPCELL* $ref]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$ref]]} {
    dict set known $ref 1
  } else {
    dict incr unknown $ref
  }
}
if {[dict size $unknown]} {
  puts "FAIL cells without Liberty: $unknown"
  exit 1
}
puts "Linked marcasite_spu with $partitions copies of spu_partition, $instances instances"

# Annotate the top and each copy of the partition
set prefix $::env(OUT_PREFIX)
log_begin ${prefix}_spef.log
read_spef $top_spef
for {set index 0} {$index < $partitions} {incr index} {
  read_spef -path u_partition_$index $partition_spef
}
log_end
puts "Parasitics: $top_spef and $partition_spef on each copy"

# Count the SPEF lines that match nothing in the netlists
# A net's inner nodes are named after the net, so where a cell has the same
# name as its output net they read as missing pins of that cell, and the
# net's wire is lost. The checks fail on any such line.
set file [open ${prefix}_spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $file]]
close $file
puts "Parasitics: $spef_warnings lines unmatched, listed in ${prefix}_spef.log"
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] ? $::env(FLAT_ESTIMATE) : ""}]
if {$estimate ne ""} {
  puts "Estimate: $estimate"
}

# Read the cluster's constraints in this mode
# With a built tree the port budgets count from the mean register clock
# arrival, which the constraints find once clock_tree_built is set.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/marcasite_spu.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "Constraints: constraints/marcasite_spu.sdc in $mode, $clocks clocks"

# Partition constraints that the top's file leaves to the partition
# The top's constraints time the partitions by their Liberty views, so they
# carry neither the partition's ring to core crossing bound nor its SRAM
# derate. Both are repeated here as the partition's constraints state them.
# The top has no ring to core register path, so the crossing bound acts
# inside the partitions alone.
set core_period [expr {$mode eq "shift" ? 10000 : 943}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
