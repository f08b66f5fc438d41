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

# Hang each SRAM clock pin on the nearest register leaf of its clock
# The leaf's buffer then drives one more pin, at about the arrival of the
# registers around it.
foreach {iterm net_name} $macro_clocks {
  set net [$block findNet $net_name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "cts: SRAM clock net $net_name is not a port net"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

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
