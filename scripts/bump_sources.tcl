#!/usr/bin/env tclsh
# Bump feed points for sign-off

if {$argc != 3} {
  puts stderr "usage: bump_sources.tcl WIDTH_UM HEIGHT_UM OUT.toml"
  exit 2
}
lassign $argv width height out

# Place five points 4 um apart on each of the five M9 straps under each
# 16 um pad, whose centres stand 3.125 um apart
# A strap of 2.0 um that would cross the die's edge is not drawn, so it gets
# no points.
set file [open $out w]
puts $file "# Bump feed points of the cluster, written by scripts/bump_sources.tcl $width $height"
puts $file "\[power\]"
foreach {net x0 y0} {VDD 25.0 25.0 VSS 50.0 75.0} {
  set points {}
  for {set x $x0} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $y0} {$y < $height} {set y [expr {$y + 100.0}]} {
      foreach strap {-6.25 -3.125 0.0 3.125 6.25} {
        set point_x [expr {$x + $strap}]
        if {$point_x + 1.0 > $width} {
          continue
        }
        foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > 0 && $point_y < $height} {
            lappend points "\[\"M9\", $point_x, $point_y\]"
          }
        }
      }
    }
  }
  puts $file "sources.$net = \[[join $points ", "]\]"
  puts "Bumps: $net fed at [llength $points] points"
}
close $file
