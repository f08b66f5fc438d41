# Instance outlines of a stage

set build $::env(BUILD_DIR)
set stage $::env(STAGE_IN)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um_box {box} {
  upvar #0 dbu dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Write the die, then each instance with its kind and top-level unit
set file [open $build/$stage.rects w]
puts $file "die - [um_box [$block getDieArea]]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set unit top
  if {[string first / $name] > 0} {
    regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name /] 0] {} unit
  }
  puts $file "$kind $unit [um_box [$inst getBBox]]"
  incr count
}
close $file
puts "Layout dump: $count instances in $build/$stage.rects"
