# Partition abstract for the top

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/$::env(STAGE_IN).odb
source flow/common/libraries.tcl
source $platform/setRC.tcl

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the view.
# A routed partition is timed with its built tree and extracted parasitics, so
# that its arcs carry the clock insertion that the top balances against.
set ::env(SPU_SDC_VIEW) 1
set spef $build/$::env(STAGE_IN).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc constraints/spu_partition.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc constraints/spu_partition.sdc
  estimate_parasitics -placement
}

# Write the timing view of this corner and the layout view
write_timing_model -library_name spu_partition_$corner $build/spu_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/spu_partition.lef
