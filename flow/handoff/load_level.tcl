# One level linked in OpenSTA at one corner

set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set logs $::env(HANDOFF_LOGS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the cells, the SRAMs and, for the top, the partition's view
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$design ne "spu_partition"} {
  read_liberty $::env(PARTITION_VIEWS)/spu_partition_$corner.lib
}

# Link the netlist and read its parasitics
read_verilog $out/$design.v
if {![link_design $design]} {
  puts "FAIL $out/$design.v does not link"
  exit 1
}
read_spef $out/${design}_$corner.spef
