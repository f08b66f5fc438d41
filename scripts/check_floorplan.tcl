# Floorplan and scan check

set odb_file $::env(CHECK_ODB)
set chain_file $::env(CHECK_CHAINS)
set top_layer $::env(TOP_LAYER)
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "spu_partition"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0}]
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

puts "Checking $odb_file"
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

if {$design eq "spu_partition"} {
  # Outline and utilization
  set cell_area 0.0
  set macro_area 0.0
  set banks {}
  set uop_rams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      switch [$master getName] {
        fakeram_256x64 { lappend banks $inst }
        fakeregfile_64x64 { lappend uop_rams $inst }
      }
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set aspect [expr {$core_height / $core_width}]
  puts "Core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.1f $utilization]%, aspect [format %.2f $aspect]"
  check [expr {$utilization >= 50.0 && $utilization <= 70.0}] "utilization [format %.1f $utilization]% within 50 to 70%"
  check [expr {abs($aspect - 1.7) <= 0.12}] "core aspect [format %.2f $aspect] within 1.7 +- 0.12"
  check [expr {[llength $banks] == 8 && [llength $uop_rams] == 1}] "8 banks and 1 micro-op RAM"

  # Bank columns, orientation and grid
  set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $banks {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[$box xMin] < $core_mid} {
      check [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "$name in the west column, MY, against the core edge ($orient)"
    } else {
      check [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}] "$name in the east column, R0, against the core edge ($orient)"
    }
    check [expr {([$box yMin] - [$die yMin]) % 48 == 0}] "$name on the M4 track grid"
  }
  foreach inst $uop_rams {
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] R0"
    check [expr {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] < 20.0}] "[$inst getName] at the spine end"
  }

  # Macros inside the core, apart, placed and fixed
  set macros [concat $banks $uop_rams]
  foreach inst $macros {
    set box [$inst getBBox]
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] inside the core"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
    foreach other $macros {
      if {$other eq $inst || [$other getName] < [$inst getName]} {
        continue
      }
      check [expr {![overlap $box [$other getBBox]]}] "[$inst getName] clear of [$other getName]"
      # A pin 0.048 um from a macro edge needs 0.072 um to the next
      # macro's obstruction on M4, so macros stand at least that far apart.
      set gap [expr {max([[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax], [[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax])}]
      check [expr {$gap >= round(0.072 * $dbu)}] "[$inst getName] at least 0.072 um from [$other getName] ([format %.3f [um $gap]] um)"
    }
  }

  # Pin-side halos
  set halo [expr {round(3.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area getDX] == $halo && ([$area xMin] == $pin_x || [$area xMax] == $pin_x)
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set found 1
      }
    }
    check $found "[$inst getName] has a 3 um keep-out on its pin side"
  }
  # Pins on the spine edge
  set off_edge 0
  set bad_layer 0
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_layer} {
            incr bad_layer
          }
          incr supply_pins
        }
      }
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin]} {
          incr off_edge
        }
        if {[[$box getTechLayer] getName] ni {M3 M5}} {
          incr bad_layer
        }
      }
    }
  }
  check [expr {$off_edge == 0}] "every pin on the south edge ($off_edge off it)"
  check [expr {$bad_layer == 0}] "every signal pin on M3 or M5 and every supply pin on $top_layer ($bad_layer elsewhere)"
  check [expr {$supply_pins > 0}] "supply pins on $top_layer ($supply_pins)"
  foreach clock {core_clk ring_clk} {
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set position [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]
    check [expr {abs($position - 0.5) < 0.05}] "$clock pin at the middle of the edge ([format %.3f $position])"
  }
}

if {$design eq "marcasite_spu"} {
  # Partitions in two rows facing the spine
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spu_partition"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend south [list [$inst getName] [$box xMin] [$box xMax] [$inst getOrient]]
    } else {
      lappend north [list [$inst getName] [$box xMin] [$box xMax] [$inst getOrient]]
    }
  }
  check [expr {[llength $south] == 4 && [llength $north] == 4}] "four partitions in each row ([llength $south] south, [llength $north] north)"
  foreach {row orient} [list $south MX $north R0] {
    set previous {}
    foreach entry [lsort -integer -index 1 $row] {
      lassign $entry name x_min x_max actual
      check [expr {$actual eq $orient}] "$name $orient, spine edge on the spine ($actual)"
      if {$previous ne ""} {
        set channel [um [expr {$x_min - [lindex $previous 2]}]]
        check [expr {$channel > 0.0 && $channel <= 12.0}] "channel [lindex $previous 0] to $name [format %.3f $channel] um, at most 12"
      }
      set previous $entry
    }
  }

  # Host links on the south edge on M7, everything else at the southwest corner
  set strip_end [lindex [lsort -integer -index 1 $south] 0 1]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[string match host_* $name]} {
          set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M7"}]
        } elseif {$name in {core_clk ring_clk}} {
          set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $strip_end}]
        } else {
          set ok [expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}}]
        }
        if {!$ok} {
          puts "  misplaced pin $name on $layer"
          incr misplaced
        }
      }
    }
  }
  check [expr {$misplaced == 0}] "host links on the south edge on M7, clocks in the west strip, the rest on the west edge ($misplaced misplaced)"
}

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
check [expr {$max_level == $top_level}] "routing limited to $top_layer (level $max_level)"

# The partition leaves M7 and above to the top
if {$design eq "spu_partition"} {
  set high 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  check [expr {$high == 0}] "no supply wire above $top_layer ($high found)"
}

# Scan chains, traced in the database from scan_in to scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set on_chain [dict create]
if {$design eq "marcasite_spu"} {
  set expected_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 core_clk 9 ring_clk}
} else {
  set expected_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 ring_clk}
}
dict for {chain expected} $expected_clocks {
  set length 0
  set clocks {}
  set inverted 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # Walk back from scan_out through end cells and scan flops
  set steps 0
  while {$steps < 100000} {
    incr steps
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr length
      incr inverted
      dict set on_chain [$inst getName] $chain
      lappend clocks [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      if {[string match INV* $master_name]} {
        incr inverted
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set reached [expr {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"}]
  set clocks [lsort -unique $clocks]
  check $reached "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]"
  check [expr {$length > 0 && $length <= 1500}] "chain $chain holds $length flops, at most 1500"
  check [expr {$clocks eq [list $expected]}] "chain $chain on $expected alone ($clocks)"
  check [expr {$inverted % 2 == 0}] "chain $chain shifts true"
}

# Every scan flop on a chain, no synchronizer first stage on one
set missing 0
set first_stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $name]} {
    incr missing
  }
  if {[string match {*stage_first*} $name]} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr first_stages
    }
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr missing
  }
}
check [expr {$missing == 0}] "every flop but synchronizer first stages on a chain ($missing off)"
check [expr {$first_stages == 0}] "no synchronizer first stage is a scan flop ($first_stages)"

# Chain listing agrees with the database
set listed 0
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
  }
}
close $file
check [expr {$listed == [dict size $on_chain]}] "chain listing holds the $listed flops found on chains"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
