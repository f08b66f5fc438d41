# Placement repair, legalization and timing at SS

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/5_global_place.odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
read_sdc constraints/$design.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# Keep repair off the cells that synthesis leaves out
# The xp cells are weak and the HB cells are delay cells, and DFFHQx4 has no
# scan twin.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Spread the tie cells to their loads
foreach flavour {L R SL} {
  foreach {cell port} [list TIEHIx1_ASAP7_75t_$flavour H TIELOx1_ASAP7_75t_$flavour L] {
    if {[llength [get_lib_cells -quiet */$cell]]} {
      repair_tie_fanout -separation 1 */$cell/$port
    }
  }
}

# Remove the synthesis buffers where the level asks for it
# Synthesis splits a net of high fanout into a chain of BUFx2 with ten loads
# each, up to eight deep, and the partition's ring read lost 430 ps in one
# such chain. The repair below buffers the nets again as trees by placement.
if {[info exists ::env(REMOVE_SYNTH_BUFFERS)]} {
  set synth_buffers {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [regexp {(^|/)_[0-9]+_$} [$inst getName]]} {
      lappend synth_buffers [sta::find_instance [$inst getName]]
    }
  }
  puts "Placement: removing [llength $synth_buffers] synthesis buffers"
  if {[llength $synth_buffers]} {
    remove_buffers {*}$synth_buffers
  }
}

# Move the SRAM input registers beside their pins
# Global placement draws the registers that drive an SRAM toward their
# fan-in, and left the write data registers of the east banks 60 to 70 um
# from their bank. Each register whose output reaches one SRAM input alone,
# through at most two inverters or buffers, is moved with those cells onto
# the pin-side halo at the pin's height, and legalization then spreads them.
# Only the SRAMs (MACRO_NAMES) count, since the top's partitions are blocks
# too and their pins need no such registers beside them.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set halo_offset 600
set moved 0
set moved_registers [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $::env(MACRO_NAMES)} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" || [$pin getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$pin getNet]
    set register NULL
    for {set depth 0} {$depth < 3} {incr depth} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 3} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set driver_master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $driver_master]} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $driver_master] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$register eq "NULL"} {
      continue
    }

    # Keep a register whose output also feeds logic other than its scan successor
    set shared 0
    foreach load [[output_net $register] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne [lindex [concat [list $macro] $chain] end] && [[$load getMTerm] getName] ne "SI"} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set x [expr {[$box xMax] + $halo_offset}]
    } else {
      set x [expr {[$box xMin] - $halo_offset - [[$register getMaster] getWidth]}]
    }
    foreach inst [concat [list $register] $chain] {
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
    }
    dict set moved_registers [$register getName] [$macro getName]
    incr moved
  }
}
puts "Placement: $moved SRAM input registers moved beside their pins"

# Move each clock gate whose registers all moved beside one SRAM to them
# The gate's branch then starts at the bank, and the clock tree can take
# the SRAM's own clock from the same point.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set outside 0
  set macros {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set register [$load getInst]
    if {![dict exists $moved_registers [$register getName]]} {
      incr outside
      continue
    }
    lappend macros [dict get $moved_registers [$register getName]]
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0 || $outside || [llength [lsort -unique $macros]] > 1} {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "Placement: $gates_moved clock gates moved to their SRAM input registers"

# Buffer the ports and repair slew, capacitance and fanout
# The fanout limit applies to the flow alone. It keeps scan_en and the resets
# from reaching thousands of pins through one net.
buffer_ports
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement

# Repair slew again on the legalized netlist
# The buffers that the fanout repair adds are not checked for slew in the
# same pass, and some drove 25 to 32 clock gate inputs at up to 364 ps.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_place_drv.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Count cells by kind and threshold flavour
set counts [dict create all 0 logic 0 flops 0 buffers 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict incr counts all
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_R$} { dict incr counts RVT }
    {_L$} { dict incr counts LVT }
  }
}
puts "Cells: [dict get $counts logic] placed (flops [dict get $counts flops], buffers [dict get $counts buffers]), taps [dict get $counts taps], macros [dict get $counts macros]"
puts "Flavours: LVT [dict get $counts LVT], RVT [dict get $counts RVT], SLVT [dict get $counts SLVT] ([format %.1f [expr {100.0 * [dict get $counts SLVT] / [dict get $counts logic]}]]%)"

write_db $build/6_place.odb
