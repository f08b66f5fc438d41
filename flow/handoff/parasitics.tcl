# Parasitics of one level for each corner

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set source $::env(HANDOFF_PARASITICS)
read_db $::env(HANDOFF_ODB)
source flow/common/libraries.tcl
source $platform/setRC.tcl

# Extract the routed wires, or estimate them from the placement
# The kit has one set of extraction rules, so the three corners' files carry
# the same values. An estimate is written only for a level that is not yet
# routed in detail, and the manifest marks it.
if {$source eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_SS.spef
} elseif {$source eq "estimated"} {
  if {$design eq "spu_partition"} {
    set_wire_rc -clock -layer M5
  } else {
    set_wire_rc -clock -layers {M6 M7}
  }
  estimate_parasitics -placement -spef_file $out/${design}_SS.spef
} else {
  puts "FAIL unknown parasitics source $source"
  exit 1
}

# Give each corner its file
foreach corner {TT FF} {
  file copy -force $out/${design}_SS.spef $out/${design}_$corner.spef
}
puts "Handoff: wrote $out/${design}_{SS,TT,FF}.spef ($source)"
