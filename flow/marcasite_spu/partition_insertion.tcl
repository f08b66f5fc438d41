# Partition clock insertion from its timing view

# Return the earliest and latest rising insertion behind a partition clock pin
# A view written from a placed partition has no tree, and its earliest
# insertion reads 0, which the top can't balance against.
proc partition_insertion {file clock} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set text [string range $text $start [expr {$start + 2000}]]
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {$start < 0 || ![regexp "min$pattern" $text -> early] || ![regexp "max$pattern" $text -> late]} {
    error "partition_insertion: $file gives no clock tree path for $clock"
  }
  if {$early <= 0} {
    error "partition_insertion: $file has no built tree behind $clock (earliest insertion $early ps)"
  }
  return [list $early $late]
}

# Scale the view's insertion to a late arrival
# The view's clock tree paths are nominal, while a timed cluster applies the
# constraints' late derate to every cell and wire behind the pin. The
# partition's registers and SRAM clock pins then arrive at the pin's late
# arrival plus this multiple of the view's range.
set partition_late_derate 1.05
