# Read-back of the netlist and parasitics of one level in OpenSTA

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set logs $::env(HANDOFF_LOGS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS TT FF}
puts "Read-back: $out/$design.v and the parasitics of each corner"

# Read the cells, the SRAMs and, for the top, the partition's views by corner
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$design ne "spu_partition"} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/spu_partition_$corner.lib
  }
}

# Link the netlist
read_verilog $out/$design.v
if {![link_design $design]} {
  puts "FAIL $out/$design.v does not link"
  exit 1
}
set instances 0
set unknown [dict create]
foreach cell [get_cells -hierarchical *] {
  incr instances
  set ref [get_property $cell ref_name]
  if {![llength [get_lib_cells -quiet */$ref]]} {
    dict incr unknown $ref
  }
}
if {[dict size $unknown]} {
  puts "FAIL cells without Liberty: $unknown"
  exit 1
}
puts "Netlist: $design linked, $instances instances, [llength [get_ports *]] ports"

# Check that every partition copy is the partition's timing view
if {$design ne "spu_partition"} {
  for {set index 0} {$index < 8} {incr index} {
    set copy [get_cells -quiet u_partition_$index]
    if {[llength $copy] != 1 || [get_property $copy ref_name] ne "spu_partition" || [get_property $copy is_hierarchical]} {
      puts "FAIL u_partition_$index is not linked to the partition's Liberty"
      exit 1
    }
  }
  puts "Netlist: u_partition_0 to u_partition_7 linked to $::env(PARTITION_VIEWS)/spu_partition_{SS,TT,FF}.lib"
}

# Hold the ports to the level's own Liberty view
read_liberty -corner SS $out/${design}_SS.lib
set lib_pins [lmap pin [get_lib_pins ${design}_SS/$design/*] {get_name $pin}]
set missing {}
foreach port [get_ports *] {
  if {[get_name $port] ni $lib_pins} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing]} {
  puts "FAIL [llength $missing] netlist ports not in ${design}_SS.lib: [lrange $missing 0 4]"
  exit 1
}
puts "Netlist: every port is a pin of ${design}_SS.lib"

# Read the parasitics of each corner and count what matches nothing
set failed 0
foreach corner $corners {
  set spef $out/${design}_$corner.spef
  log_begin $logs/read_spef_$corner.log
  set status [catch {read_spef -name $corner -corner $corner $spef} message]
  log_end
  set file [open $logs/read_spef_$corner.log]
  set warnings [regexp -all -line {^(Warning|Error)} [read $file]]
  close $file
  if {$status} {
    puts "FAIL $spef does not read: $message"
    set failed 1
  } elseif {$warnings} {
    puts "FAIL $spef: $warnings warnings, listed in $logs/read_spef_$corner.log"
    set failed 1
  } else {
    report_parasitic_annotation -name $corner > $logs/annotation_$corner.rpt
    set file [open $logs/annotation_$corner.rpt]
    set found [regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated]
    close $file
    if {!$found} {
      puts "FAIL no driver count in $logs/annotation_$corner.rpt"
      exit 1
    }
    puts "Parasitics $corner: $spef read without warnings, $unannotated drivers unannotated"
  }
}
if {$failed} {
  exit 1
}
puts "PASS netlist and parasitics of $design"
