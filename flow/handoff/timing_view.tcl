# Liberty view of one level at one corner

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set stage $::env(HANDOFF_STAGE)
read_db $::env(HANDOFF_ODB)
source flow/common/libraries.tcl

# Read the functional constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# view. The partition's constraints leave it out under SPU_SDC_VIEW. The
# top's set it on every input and have no such switch, so a copy without
# that line is read. The parasitics are read before the constraints, so that
# the mean register clock arrival is measured on them, and again after the
# loads are set.
set ::env(SIGNOFF_MODE) func
set ::env(SPU_SDC_VIEW) 1
regexp {^(\d+)_} $stage -> stage_number
set tree [expr {$stage_number >= 7}]
if {$tree} {
  set ::clock_tree_built 1
}
set file [open constraints/$design.sdc]
set text [read $file]
close $file
set sdc $::env(HANDOFF_LOGS)/${design}_view.sdc
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text {}]
close $file
read_spef $out/${design}_$corner.spef
read_sdc $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
read_spef $out/${design}_$corner.spef

# Write the view and show that no driving cell was left
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
write_sdc -no_timestamp $::env(HANDOFF_LOGS)/view_$corner.sdc
set file [open $::env(HANDOFF_LOGS)/view_$corner.sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
file delete $::env(HANDOFF_LOGS)/view_$corner.sdc
if {$drivers} {
  puts "FAIL $drivers driving cells in the constraints of the $corner view"
  exit 1
}
puts "Handoff: wrote $out/${design}_$corner.lib ([expr {$tree ? "propagated" : "ideal"}] clocks)"
