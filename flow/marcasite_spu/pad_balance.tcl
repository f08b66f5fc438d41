# Spine clock pads balanced again on the extracted parasitics
#
# The clock stage pads each spine root and clock gate up to the spine's
# target on placement parasitics. Routed and extracted, top-23's gates on
# the west gated tree arrived 9 to 16 ps later than estimated, and the
# registers behind the host receive buffer's gates up to 34 ps later, while
# the gates of the east branches came 5 to 11 ps earlier: the spine's
# registers spread from 525.9 to 592.6 ps at SS against 533.8 to 569.8 ps at
# the clock stage (runs/top-24-pad-balance). Here each point's chain of pad
# buffers loses the pads that bring the middle of its registers' arrival
# range nearest the target, which is measured as the clock stage measures
# it: the mean arrival at the partitions' clock pins plus the middle of the
# partition view's insertion. Pads are only taken out, since the early
# points lie within a pad's delay of the target. They are taken out from the
# point's end of the chain, and the chain's head stays, so that the net that
# drives the head keeps its pins: a head on a trunk branch, taken out, put
# the branch's net among the changed nets, and routed again, the branch came
# 55 ps later at two partition clock pins (u_partition_1 and u_partition_5,
# runs/top-25-view-slew).
#
# The top's ECO recipe runs this ahead of its repairs (flow/top_route.mk).
# On top-24, which took the chains' heads out, hold at FF fell to -12.0 ps
# once routed; on top-26, which keeps them, the spine's latest register read
# 581.6 ps at SS and hold at FF +0.8 ps (runs/top-26-pad-balance).

source flow/marcasite_spu/clock_points.tcl

# The pads ahead of a point's clock input, nearest the point first
proc pad_chain {iterm} {
  set chain {}
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![regexp {^clock_pad_[0-9]+_buffer$} [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# Balance every padded point; returns the names of the nets it changed
proc balance_pads {block partition_views partition_late_derate} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spu_partition"} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] != 8} {
    error "pad_balance: expected 8 partitions, found [llength $partitions]"
  }
  set targets {}
  foreach clock {core_clk ring_clk} {
    set arrivals [lmap name $partitions {get_property [get_pins $name/$clock] arrival_max_rise}]
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lassign [partition_insertion $partition_views/spu_partition_SS.lib $clock] early late
    dict set targets $clock [expr {$pin_mean + ($early + $late) * $partition_late_derate / 2.0}]
    puts [format "Pad balance: %s partition pins at a mean of %.1f ps, target %.1f ps" $clock $pin_mean [dict get $targets $clock]]
  }

  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend points [list $inst [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(core|ring)_clk_free_[0-9]+_buffer$} $name]} {
      lappend points [list $inst [$inst findITerm A] [[$inst findITerm Y] getNet]]
    }
  }

  set changed {}
  set removed 0
  foreach point $points {
    lassign $point inst iterm net
    set chain [pad_chain $iterm]
    set members [registers_below $net]
    if {![llength $chain] || ![llength $members]} {
      continue
    }
    set clock [get_name [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]]
    set offset [expr {[middle_arrival $members] - [dict get $targets $clock]}]
    set pad_delay [expr {([pin_arrival $iterm] - [pin_arrival [[lindex $chain end] findITerm A]]) / [llength $chain]}]
    set count [expr {min([llength $chain] - 1, max(0, int(round($offset / $pad_delay))))}]
    puts [format "Pad balance: %s, %d registers, middle %+.1f ps from the target, %d pads of %.1f ps, %d taken out" \
      [$inst getName] [llength $members] $offset [llength $chain] $pad_delay $count]
    for {set i 1} {$i <= $count} {incr i} {
      lappend changed [remove_pad [lindex $chain [expr {$i - 1}]]]
      incr removed
    }
  }
  puts "Pad balance: $removed pads taken out"
  return [lsort -unique $changed]
}
