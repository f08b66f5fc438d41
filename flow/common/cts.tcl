# Clock tree and post-tree repair

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/6_place.odb
source flow/common/corners.tcl
source $platform/setRC.tcl
read_sdc constraints/$design.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# Keep repair off the cells that synthesis leaves out
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

# Estimate clock wires as M5
# The platform's clock estimate is 51 ohm/um. The tree runs on M5 and M6 at
# 19 and 12 ohm/um, and the stock figure makes the builder insert buffers
# that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The builder puts macro clock pins on a tree of their own, which clocked the
# SRAMs far ahead of their registers and doubled the hold buffers. They are
# hung on the register tree after the build.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held off the tree"

# Upsize the clock gates
# Synthesis leaves ICGx1 in RVT, whose delay before each gated branch made
# the builder add three delay buffers ahead of every ungated register.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock tree: $gates clock gates set to [$gate_master getName]"

# Build the trees in SLVT
# Wide buffers drive the trunk, and the root buffer stands at the centre of
# the registers, so the wire from the south pin to it forms the spine. LVT
# buffers read 390 ps of insertion at SS, SLVT 335.
set start [clock milliseconds]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
puts "Clock tree: built in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Report the root buffers
foreach port {core_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts "Clock tree: $port drives [$inst getName] ([[$inst getMaster] getName]) at [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
  }
}

# Remove the balancing buffers that the registers do not need
# The builder balances the gated and free branches with delay buffers of
# about 30 ps each, and overshot by up to 60 ps: the lane group registers
# arrived at 288 ps behind two of them while the registers behind none
# arrived from 229 ps. Each delay buffer (and the split buffer between the
# gate and register trees) is removed, latest branch first, when every
# register behind it stays within 5 ps of the earliest register of its
# clock as built.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc db_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_cone {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $name] || ([string match ICG* $name] && [[$load getMTerm] getName] eq "CLK")} {
          lappend queue [$load getInst]
        } elseif {[regexp {^(SDF|DFF)} $name] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks [db_pin $load]
        }
      }
    }
  }
  return $sinks
}

proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(delaybuf_[0-9]+|clkbuf_regs_[0-9]+)_} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend candidates [$inst getName]
  }
}
set floors [dict create]
foreach clock [all_clocks] {
  set range [arrival_range [all_registers -clock $clock -edge_triggered -clock_pins]]
  if {[llength $range]} {
    dict set floors [get_property $clock name] [expr {[lindex $range 0] - 5.0}]
  }
}
set removed 0
while {[llength $candidates]} {
  set latest ""
  set latest_max -1e9
  foreach name $candidates {
    set inst [$block findInst $name]
    set range [arrival_range [clock_cone $inst]]
    if {[llength $range] && [lindex $range 1] > $latest_max} {
      set latest $name
      set latest_max [lindex $range 1]
      set latest_range $range
    }
  }
  if {$latest eq ""} {
    break
  }
  set candidates [lsearch -all -inline -not -exact $candidates $latest]
  set inst [$block findInst $latest]
  set input [db_pin [$inst findITerm A]]
  set output [db_pin [$inst findITerm Y]]
  set delay [expr {[clock_arrival $output] - [clock_arrival $input]}]
  set clock [get_property [lindex [get_property $input clocks] 0] name]
  if {[lindex $latest_range 0] - $delay >= [dict get $floors $clock]} {
    # Check the instance first, since remove_buffers with no instance
    # removes every buffer of the design, the clock tree included.
    set sta_inst [sta::find_instance $latest]
    if {$sta_inst eq "" || $sta_inst eq "NULL"} {
      error "cts: balancing buffer $latest not found in the timer"
    }
    remove_buffers $sta_inst
    estimate_parasitics -placement
    incr removed
    puts [format "Clock tree: removed %s (%.1f ps) ahead of registers at %.1f to %.1f ps" $latest $delay {*}$latest_range]
  }
}
puts "Clock tree: $removed balancing buffers removed"

# Delay the gated branches that arrive early
# A branch whose every register arrives more than 10 ps before the clock's
# median gets one buffer between its gate and its tree. The write data
# registers of the banks sat at the early end, 50 ps ahead of the
# compaction registers that launch into them.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set padded 0
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_clocks [get_property [db_pin [$gate findITerm CLK]] clocks]
    if {[llength $gate_clocks] == 0 || [get_property [lindex $gate_clocks 0] name] ne [get_property $clock name]} {
      continue
    }
    set range [arrival_range [clock_cone $gate]]
    if {[llength $range] == 0 || [lindex $range 1] >= $median - 10.0} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [odb::dbInst_create $block $pad_master "clkbuf_pad_[llength [$block getInsts]]"]
    set net [odb::dbNet_create $block "clknet_pad_[llength [$block getNets]]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr padded
    puts [format "Clock tree: delayed %s, registers at %.1f to %.1f ps against a median of %.1f ps" [$gate getName] {*}$range $median]
  }
}
global_connect
estimate_parasitics -placement
puts "Clock tree: $padded gated branches delayed"

# Collect the register leaf nets of each clock
# A leaf net is one that the builder drives and that reaches register clock
# pins without a clock gate between it and the port.
proc leaf_nets {port_net} {
  set leaves {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match CKINV* $name] || [string match INV* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own beside the pin
# An SRAM clock pin loads a leaf with 25 fF, which delayed the leaf's own
# registers and put the SRAM 20 to 40 ps behind the registers around it.
# The SRAM's buffer stands at the pin. It is driven from the clock input of
# the gate that clocks most of the SRAM's input registers, so that the SRAM
# leads them by about the gated branch's depth, which leaves those registers
# hold margin and the read path more time. An SRAM without gated input
# registers takes the parent net of the earliest register leaf within 30 um,
# or of the nearest leaf if none is that close.
proc clock_source {net} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set cell NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

proc input_gate {macro port_net} {
  set gates [dict create]
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set name [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $name]} {
        set clock_net [[$driver findITerm CLK] getNet]
        for {set level 0} {$level < 16 && $clock_net ne "NULL"} {incr level} {
          set cell NULL
          foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
              set cell [$iterm getInst]
            }
          }
          if {$cell eq "NULL" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$cell getMaster] getName]]} {
            break
          }
          if {[string match ICG* [[$cell getMaster] getName]]} {
            if {[clock_source [[$cell findITerm CLK] getNet]] eq $port_net} {
              dict incr gates [$cell getName]
            }
            break
          }
          set clock_net [[$cell findITerm A] getNet]
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} $name]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set best ""
  set best_count 0
  dict for {gate count} $gates {
    if {$count > $best_count} {
      set best $gate
      set best_count $count
    }
  }
  return $best
}

set reach 30000
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach {iterm net_name} $macro_clocks {
  set net [$block findNet $net_name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "cts: SRAM clock net $net_name is not a port net"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  set best ""
  set best_arrival 1e12
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set arrival [clock_arrival [db_pin $driver]]
      if {$distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
      if {$distance <= $reach && $arrival ne "" && $arrival < $best_arrival} {
        set best $driver
        set best_arrival $arrival
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $nearest
    set best_distance $nearest_distance
  }
  if {$best eq ""} {
    error "cts: no register leaf found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set gate_name [input_gate [$iterm getInst] $net_name]
  if {$gate_name ne ""} {
    set leaf_buffer [$block findInst $gate_name]
    set parent [[$leaf_buffer findITerm CLK] getNet]
    lassign [$leaf_buffer getLocation] x y
    set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMax] + 600}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 600 - [$sram_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from the input of [$leaf_buffer getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
global_connect

# Give the spine double spacing at the default width
# The wire from each clock port to its root buffer runs from the spine edge
# to the centre of the registers. Double width left RECTONLY markers on M5,
# where a via's enclosure stands past the end of a wide wire, and M6.W.3
# markers on M6, whose short vertical jogs at twice the width break the
# deck's width-by-length rule.
create_ndr -name clock_spine -spacing {M4:M6 *2}
foreach port {core_clk ring_clk} {
  assign_ndr -ndr clock_spine -net [[[$block findBTerm $port] getNet] getName]
}

# Time the built tree
# The port budgets count from the mean register arrival, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# Hold each SRAM clock no earlier than the clock's earliest register
# Driven from its input registers' gate, a bank's SRAM led the partition's
# earliest register by up to 27 ps at SS (222.4 against 249.3 ps on the
# release partition), and the cluster's clock skew, which counts every SRAM
# clock pin, read 100.6 ps against 100 ps (top-15). Pads go in ahead of the
# SRAM's own buffer until its pin comes at or after the earliest register of
# its clock; the read paths had 143 ps or more at SS, and hold repair
# below takes what the SRAM inputs lose (partition-21: 10 pads, 2,457 hold
# buffers at this stage against 1,735, and an SS spread of 54.6 ps against
# 82.1 ps over the registers and SRAM clock pins).
set sram_pad_cell BUFx2_ASAP7_75t_SL
set sram_pad_serial 0
proc sram_pin_arrival {buffer registers} {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set pin [db_pin $iterm]
    if {[$iterm isInputSignal] && [dict exists $registers [get_full_name $pin]]} {
      lappend loads [clock_arrival $pin]
    }
  }
  return [expr {[llength $loads] ? [tcl::mathfunc::min {*}$loads] : ""}]
}
proc earliest_register {clock} {
  set earliest 1e12
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}
# Only the SRAM clock pins that time as register clocks count, as in the
# cluster's skew figure: the micro-op RAM's write clock is not one (it read
# 145 ps ahead here, and took ten pads when it was counted).
set sram_registers [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  dict set sram_registers [get_full_name $pin] 1
}
set sram_buffers [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clkbuf_sram_*]
set sram_pad_delay 15.0
for {set round 1} {$round <= 6} {incr round} {
  set floor [earliest_register core_clk]
  set added 0
  set leads {}
  foreach name $sram_buffers {
    set buffer [$block findInst $name]
    set arrival [sram_pin_arrival $buffer $sram_registers]
    if {$arrival eq ""} {
      continue
    }
    set lead [expr {$floor - $arrival}]
    puts [format "Clock tree: %s leads the earliest register by %.1f ps" $name $lead]
    lappend leads $lead
    if {$lead <= 0.0} {
      continue
    }
    set count [expr {int(ceil($lead / $sram_pad_delay))}]
    for {} {$count > 0} {incr count -1} {
      set iterm [$buffer findITerm A]
      set parent [$iterm getNet]
      set pad_name clock_sram_pad_$sram_pad_serial
      incr sram_pad_serial
      set pad_net [odb::dbNet_create $block $pad_name]
      $pad_net setSigType CLOCK
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $sram_pad_cell] ${pad_name}_buffer]
      [$pad findITerm A] connect $parent
      [$pad findITerm Y] connect $pad_net
      $iterm disconnect
      $iterm connect $pad_net
      $pad setLocation {*}[$buffer getLocation]
      $pad setPlacementStatus PLACED
      set buffer $pad
      incr added
    }
  }
  puts [format "Clock tree: SRAM round %d, earliest register %.1f ps, SRAM leads %.1f to %.1f ps, %d pads added" \
    $round $floor [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $added]
  if {$added == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement
puts "Clock tree: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners
# The hold margin covers the 4 to 6 ps that flat timing and one-corner
# sign-off have read worse than the block's own session.
set start [clock milliseconds]
repair_design -max_wire_length 100
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
puts "Clock tree: repaired in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "Clock tree: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/7_cts.odb
