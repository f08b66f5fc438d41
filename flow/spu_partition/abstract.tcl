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

# Characterize the inputs' setup arcs at the slowest edge the top may give
# The view's arcs are scalars, taken at the input transition of this
# session. With an ideal edge they read the partition's input paths too
# fast: on top-23, u_partition_3/scan_in[4] came in with 107 ps of slew
# after a long top wire, and the partition's first buffer took 31.5 ps more
# than at an ideal edge, most of the 32.7 ps by which the top's sign-off on
# this view read that path better than flat timing (+19.4 against -13.3 ps
# at SS, signoff-08; runs/top-25-view-slew). The setup arcs are therefore
# taken at the edge that the view allows at each pin: 40 ps at the scan
# inputs, and the kit's 320 ps at every other input. The hold arcs are taken
# at an ideal edge, the fastest the top can give, so that both checks stay
# pessimistic.
set data_inputs {}
set scan_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk ring_clk}} {
    continue
  }
  if {[string match {scan_in*} $name]} {
    lappend scan_inputs $port
  } else {
    lappend data_inputs $port
  }
}
set_input_transition -max 40 $scan_inputs
set_input_transition -max 320 $data_inputs
set_input_transition -min 0 [concat $scan_inputs $data_inputs]

# Write the timing view of this corner and the layout view
write_timing_model -library_name spu_partition_$corner $build/spu_partition_$corner.lib

# Give each input pin of the view the slew limit that its arcs assume
# OpenSTA's SDC sets no limit on a pin, while a Liberty pin's max_transition
# binds the top's repairs and its sign-off at that pin.
set lib $build/spu_partition_$corner.lib
set handle [open $lib]
set text [read $handle]
close $handle
set pattern {(\n\s*pin\("(?!core_clk"|ring_clk"|VDD"|VSS")([^"]+)"\) \{\n(\s*)direction : input;)}
set limited [regsub -all $pattern $text "\\1\n\\3max_transition : 320;" text]
set scan_limited [regsub -all {(pin\("scan_in\[[0-9]+\]"\) \{\n\s*direction : input;\n\s*max_transition : )320;} $text {\140;} text]
if {$limited != [llength $data_inputs] + [llength $scan_inputs] || $scan_limited != [llength $scan_inputs]} {
  error "abstract: limited $limited input pins and $scan_limited scan inputs of $lib, against [expr {[llength $data_inputs] + [llength $scan_inputs]}] and [llength $scan_inputs]"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
puts "Abstract: max_transition on $limited input pins, 40 ps on $scan_limited scan inputs"
write_abstract_lef -bloat_occupied_layers $build/spu_partition.lef
