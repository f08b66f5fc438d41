# Cluster clock trunk, spine trees and post-tree repair

set build $::env(BUILD_DIR)
read_db $build/6_place.odb
source flow/marcasite_spu/corners.tcl
source flow/marcasite_spu/partition_insertion.tcl
source $platform/setRC.tcl
read_sdc constraints/marcasite_spu.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep repair off the cells that synthesis leaves out
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Estimate clock wires as M6 and M7
# The trunk runs on those layers at 12 ohm/um, where the platform's clock
# estimate is 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}

# Find the spine between the partition rows and the west strip
set partitions {}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set strip_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spu_partition"} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  set strip_high [expr {min($strip_high, [$box xMin])}]
}
if {[llength $partitions] != 8} {
  error "cts: expected 8 partitions, found [llength $partitions]"
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set strip_x [expr {$strip_high / 2}]
puts [format "Clock trunk: spine %.3f to %.3f um, strip centre %.3f um" \
  [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}] [expr {double($strip_x) / $dbu}]]

# Upsize the clock gates
# Synthesis leaves ICGx1 in RVT, which drives up to 529 registers behind it.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock trunk: $gates clock gates set to [$gate_master getName]"

# Place one clock cell and connect it
# The cell takes its output net's name with a suffix, since a netlist can't
# hold an instance and a net of one name.
proc clock_buffer {name master x y input output} {
  upvar #0 block block db db
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  upvar #0 block block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Build the trunk and H-tree of one clock
# The port drives a chain of wide buffers up the west strip and along the
# spine's centre line to the middle of the partition clock pins, the root of
# an H-tree of equal branches to the four partition columns.
proc build_trunk {clock trunk_cell tap_cell segment} {
  upvar #0 block block dbu dbu partitions partitions spine_y spine_y strip_x strip_x
  set port_net [[$block findBTerm $clock] getNet]

  # Take the partition pins and the spine sinks off the port net
  set columns {}
  foreach inst $partitions {
    set iterm [$inst findITerm $clock]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm
    $iterm disconnect
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "cts: $clock pins stand in [llength $column_x] columns, not 4"
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # Chain the trunk from the port to the H-tree root
  set root_x [expr {([tcl::mathop::+ {*}$column_x]) / 4.0}]
  set rise $spine_y
  set run [expr {$root_x - $strip_x}]
  set length [expr {$rise + $run}]
  set stages [expr {int(ceil(double($length) / ($segment * $dbu)))}]
  set input $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $rise} {
      set x $strip_x
      set y [expr {max($along, 0.54 * $dbu)}]
    } else {
      set x [expr {$strip_x + $along - $rise}]
      set y $spine_y
    }
    set output [clock_net ${clock}_trunk_$stage]
    clock_buffer ${clock}_trunk_$stage $trunk_cell $x $y $input $output
    set input $output
  }
  puts [format "Clock trunk: %s chain of %d %s over %.1f um, %.1f um a stage" \
    $clock $stages $trunk_cell [expr {$length / $dbu}] [expr {$length / $dbu / $stages}]]

  # Hand each spine sink to the nearest column, gates and registers apart
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
        set best $column
      }
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gated" : "free"}]
    dict lappend groups $best,$kind $iterm
  }

  # Split into two arms, then into the four columns
  # At the root, one buffer drives each 125 um arm, and at the end of each
  # arm one buffer drives each 62 um leg to a column. Each buffer then drives
  # a single line, which was 20 ps faster than one buffer for both ways. At
  # each column, a tap buffer stands next to each of the two partition pins,
  # and two roots beside the column take its ungated registers and its clock
  # gates. Without the taps the leg reached the partition pins 46 ps later at
  # SS (top-09).
  set roots {}
  foreach side {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
    set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set arm_net [clock_net ${clock}_arm_$side]
    clock_buffer ${clock}_arm_$side $trunk_cell $root_x $spine_y $input $arm_net
    foreach x $pair {
      set column [lsearch $column_x $x]
      set branch_net [clock_net ${clock}_branch_$column]
      clock_buffer ${clock}_branch_$column $trunk_cell $branch_x $spine_y $arm_net $branch_net
      foreach iterm [dict get $columns $x] {
        regexp {([0-9]+)$} [[$iterm getInst] getName] -> number
        lassign [$iterm getAvgXY] found pin_x pin_y
        set tap_y [expr {$pin_y < $spine_y ? $pin_y + $dbu : $pin_y - $dbu}]
        set tap_net [clock_net ${clock}_tap_$number]
        clock_buffer ${clock}_tap_$number $tap_cell $x $tap_y $branch_net $tap_net
        $iterm connect $tap_net
      }
      foreach kind {free gated} {
        if {![dict exists $groups $column,$kind]} {
          continue
        }
        set members [dict get $groups $column,$kind]
        set name ${clock}_${kind}_$column
        set net [clock_net $name]
        clock_buffer $name $tap_cell $x $spine_y $branch_net $net
        foreach iterm $members {
          $iterm connect $net
        }
        lappend roots $name
        puts "Clock trunk: $name drives [llength $members] spine sinks"
      }
    }
  }
  return $roots
}

# Fix the trunk's cells on free sites of their own
# Left to legalization, the cells that the trunks put on one spot were
# parted by the placer, which moved core_clk_gated_1 90 um east of its
# column through the dense spine. The leg to that column then ran 148 um on
# M6 against 66 um to column 0, and its partition pins came 30 ps after the
# others at SS (top-13: 344 against 312 to 318 ps, and 622 ps of insertion).
# Each cell now takes the nearest site of the nearest rows that no fixed
# cell and no other trunk cell holds, and stays FIRM, so that legalization
# moves the logic around it instead.
proc fix_trunk_cells {} {
  upvar #0 block block dbu dbu
  set rows [$block getRows]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {![regexp {^(core|ring)_clk_(trunk|arm|branch|tap|free|gated)_} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set ranked {}
    foreach row $rows {
      set box [$row getBBox]
      lappend ranked [list [expr {abs([$box yMin] - $y)}] $row]
    }
    set found 0
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 5] {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set row_y [$box yMin]
      set base [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set intervals [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      for {set step 0} {$step < 400 && !$found} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        set left [expr {$base + $offset}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set free 1
        foreach interval $intervals {
          if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $left $right]
          set farthest [expr {max($farthest, abs($left - $x) + abs($row_y - $y))}]
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      error "cts: no free site near [$inst getName]"
    }
    incr cells
  }
  puts [format "Clock trunk: %d trunk cells fixed on free sites, at most %.2f um from their spots" \
    $cells [expr {double($farthest) / $dbu}]]
}

# Build both trunks
set roots [build_trunk core_clk BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 140]
lappend roots {*}[build_trunk ring_clk BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 140]
fix_trunk_cells
global_connect
detailed_placement

# Double spacing on the trunk and the H-tree
# Double width on M4 and M5 left 453 Rect Only markers after the router's
# first pass (top-08), where via enclosures stand past a wide wire's end, as
# on the partition's spine, so the wires keep the default width.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^(core|ring)_clk_(trunk|arm|branch)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Build the spine trees below the roots and behind every clock gate
set clock_nets $roots
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The names go to the builder as one string, which it splits at spaces. As a
# Tcl list, the gate nets' escaped brackets come wrapped in braces.
set start [clock milliseconds]
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load
puts "Clock trunk: spine trees built in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Time the built tree
# The port budgets count from the mean register arrival, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/marcasite_spu.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the register clock pins below a net, and their arrivals
source flow/marcasite_spu/clock_points.tcl

# Set the spine's target from the partition pins and the partition's insertion
# The spine's registers exchange data with the partitions' port registers,
# which the partition clocks through its own tree after the pin.
set targets {}
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach inst $partitions {
    lappend arrivals [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [partition_insertion $partition_views/spu_partition_SS.lib $clock] early late
  set early [expr {$early * $partition_late_derate}]
  set late [expr {$late * $partition_late_derate}]
  set target [expr {$pin_mean + ($early + $late) / 2.0}]
  dict set targets $clock $target
  puts [format "Clock trunk: %s partition pins %.1f to %.1f ps, partition insertion %.1f to %.1f ps, spine target %.1f ps" \
    $clock [lindex $arrivals 0] [lindex $arrivals end] $early $late $target]
}

# Pad each spine root and clock gate up to its target
# Pad buffers go in ahead of the root's or the gate's clock input, next to
# it. Each round adds or takes out the pads that bring the middle of the
# arrival range of the registers behind the point to the target, at the pad
# delay measured in the round before, and is measured on the legalized
# placement, since a pad at one gate also loads the net that feeds its
# neighbours. The middle of the range is balanced rather than the mean, since
# the ends of the ranges set the skew and the hold of a scan hop between
# two branches.
set pad_cell BUFx2_ASAP7_75t_SL
set pad_serial 0
proc add_pad {iterm} {
  upvar #0 pad_cell pad_cell pad_serial pad_serial
  lassign [[$iterm getInst] getLocation] x y
  set name clock_pad_$pad_serial
  incr pad_serial
  set net [$iterm getNet]
  set pad_net [clock_net $name]
  $iterm disconnect
  $iterm connect $pad_net
  return [clock_buffer $name $pad_cell $x $y $net $pad_net]
}

set points {}
foreach name [lsearch -all -inline $roots *_free_*] {
  set clock [lindex [split $name _] 0]_clk
  dict set points $name [list $clock [[$block findInst ${name}_buffer] findITerm A] [registers_below [$block findNet $name]]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [get_name [get_property [get_pins [$inst getName]/CLK] clocks]]
    dict set points [$inst getName] [list $clock [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
  }
}
set pad_delay 18.0
set chains {}
dict for {name point} $points {
  dict set chains $name {}
}
set rounds 20
for {set round 1} {$round <= $rounds} {incr round} {
  set added 0
  set removed 0
  set delays {}
  set offsets {}
  dict for {name point} $points {
    lassign $point clock iterm members
    set chain [dict get $chains $name]
    set offset [expr {[middle_arrival $members] - [dict get $targets $clock]}]
    lappend offsets $offset
    if {[llength $chain]} {
      set chain_delay [expr {([pin_arrival $iterm] - [pin_arrival [[lindex $chain 0] findITerm A]]) / [llength $chain]}]
      lappend delays $chain_delay
    } else {
      set chain_delay $pad_delay
    }
    set count [expr {int(round(-$offset / $chain_delay))}]
    for {} {$count > 0} {incr count -1} {
      set head [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $iterm}]
      set chain [linsert $chain 0 [add_pad $head]]
      incr added
    }
    for {} {$count < 0 && [llength $chain]} {incr count} {
      remove_pad [lindex $chain 0]
      set chain [lrange $chain 1 end]
      incr removed
    }
    dict set chains $name $chain
  }
  if {[llength $delays]} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  puts [format "Clock trunk: padding round %d added %d and removed %d buffers, %.1f ps a pad, middles %.1f to %.1f ps from the target" \
    $round $added $removed $pad_delay [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  if {$added + $removed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$round > $rounds} {
  puts "Warning: the pads still changed in round $rounds"
}

# Trim each padded point by the threshold flavour of its first pad
# The flavours of one footprint differ by a few picoseconds, a fraction of a
# pad, and a swap leaves the placement as it is. A swap drops the estimate
# of the nets at the pad, which feed the neighbouring points too, so each
# flavour is tried at every point at once and measured on a new estimate.
set errors {}
foreach flavour {SL L R} {
  set master [$db findMaster BUFx2_ASAP7_75t_$flavour]
  dict for {name chain} $chains {
    if {[llength $chain]} {
      [lindex $chain 0] swapMaster $master
    }
  }
  estimate_parasitics -placement
  dict for {name point} $points {
    lassign $point clock iterm members
    dict set errors $name $flavour [expr {abs([dict get $targets $clock] - [middle_arrival $members])}]
  }
}
set trimmed 0
dict for {name chain} $chains {
  if {[llength $chain] == 0} {
    continue
  }
  set best SL
  foreach flavour {L R} {
    if {[dict get $errors $name $flavour] < [dict get $errors $name $best]} {
      set best $flavour
    }
  }
  [lindex $chain 0] swapMaster [$db findMaster BUFx2_ASAP7_75t_$best]
  if {$best ne "SL"} {
    incr trimmed
  }
}
estimate_parasitics -placement
puts "Clock trunk: $trimmed pads trimmed by flavour"

set pad_count 0
dict for {name chain} $chains {
  incr pad_count [llength $chain]
}
puts "Clock trunk: $pad_count pad buffers"
dict for {name point} $points {
  lassign $point clock iterm members
  lassign [arrival_range $members] low high
  puts [format "Clock trunk: %s %d registers at %.1f to %.1f ps, middle %.1f ps against %.1f ps, %d pads" \
    $name [llength $members] $low $high [expr {($low + $high) / 2.0}] [dict get $targets $clock] [llength [dict get $chains $name]]]
}

# Order the scan chains by clock leaf
source flow/common/scan_reorder.tcl

# Report the tree
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# Legalize the tree
detailed_placement
estimate_parasitics -placement
puts "Clock tree: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/7_cts_tree.odb

# Repair setup, then hold at both corners
# Setup repair keeps the repeaters. It took out those of the scan nets to the
# far partitions, which then reached their pins with 1.4 ns slews.
set start [clock milliseconds]
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 10
puts "Clock tree: repaired in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Clock tree: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/7_cts.odb
