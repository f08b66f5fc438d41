# Cluster upper grid rebuild

set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE_IN).odb
set block [ord::get_db_block]
set supplies [list [$block findNet VDD] [$block findNet VSS]]

# Remove the M8 and M9 straps, the V7 and V8 vias and the M8 and M9 pins
# A via is known by its bottom layer, so V7 is one from M7 and V8 one from M8.
set removed 0
foreach net $supplies {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set upper [expr {[[$via getBottomLayer] getName] in {M7 M8}}]
      } else {
        set upper [expr {[[$box getTechLayer] getName] in {M8 M9}}]
      }
      if {$upper} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "Upper grid: removed $removed shapes, vias and pin shapes"

# Rebuild M8 and M9 over the M7 straps in place
# pdngen lays a core grid over the core area, which the clock tree step
# narrows, so the die's area stands in for the core during the rebuild.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
$block setCoreArea [$block getDieArea]
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name upper
set upper_grid upper
source flow/marcasite_spu/upper_straps.tcl
pdngen
$block setCoreArea [odb::new_Rect {*}$core_box]

# Trim each M9 strap back to its last V8
# Without M7 in its grid, pdngen leaves the M9 straps at full height and
# makes pins of their ends, where the whole grid's run trims them back.
# Trimming them here gives the shapes of that run.
foreach net $supplies {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set bottom [$box yMax]
      set top [$box yMin]
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
          set bottom [expr {min($bottom, $y0)}]
          set top [expr {max($top, $y1)}]
        }
      }
      if {$bottom < $top} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top STRIPE
      }
      odb::dbSBox_destroy $box
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/$::env(STAGE_OUT)_$net.rpt
}

write_db $build/$::env(STAGE_OUT).odb
