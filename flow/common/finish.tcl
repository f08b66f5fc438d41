# Fill, final database and GDS

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_detail_route"}]
read_db $build/$routed.odb
set platform $::env(FLOW_HOME)/platforms/asap7
set block [ord::get_db_block]
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}]

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops a drop analysis of the
# cluster's final database (PSM-0021). The values are kept in the database's
# technology.
if {$partition_views ne ""} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# Fill the rows with plain fillers of each threshold flavour
# Decap cells carry M1 shapes that can break spacing to wires that are
# already routed, so only the fillers go in after routing. Each gap takes
# the flavour of its neighbours' implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Count the fillers
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "Finish: $fillers fillers"

# Write the final database, DEF and netlist
write_db $build/10_final.odb
write_def $build/10_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/10_final.v

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef

# Write the KLayout technology with the platform's layer map
# The LEF paths in a .lyt count from the DEF's folder, so they are written
# relative to the build folder, or the GDS loses its vias with only a warning.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  lappend lefs $platform/lef/$macro.lef
}
if {$partition_views ne ""} {
  lappend lefs $partition_views/spu_partition.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/10_final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build >@ stdout 2>@ stderr

# Stream the GDS and merge the cell layouts, and the partition's at the top
# The SRAM models have no layout, so only those cells may stay empty.
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
if {$partition_views ne ""} {
  set partition_gds $partition_views/10_final.gds
  if {![file exists $partition_gds]} {
    error "finish: no partition layout at $partition_gds"
  }
  lappend gds_files $partition_gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/10_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build/10_final.gds \
  -rd tech_file=$build/10_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Finish: wrote $build/10_final.gds ([file size $build/10_final.gds] bytes)"
