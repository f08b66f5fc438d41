# Threshold trim of the routed and repaired database
#
# The ECO repairs setup on the extracted parasitics of the database that it
# starts from, with estimated wires on the nets that it changes, and then
# routes every net again. Its estimate can be optimistic: on top-26 the
# repair read +22.2 ps at SS, and the routed result's own extraction
# +11.8 ps, on u_partition_6/scan_in[0] and the far scan outputs. This stage
# reads the routed result's own extraction and repairs setup to a margin by
# threshold swaps alone. A swap keeps the cell's footprint and pins, so
# placement, wires and extraction stay as they are, and no route follows;
# the stage stops if any net's wire changed (runs/top-32-trim-wires). A
# swap speeds a path up, so the stage stops if hold then misses at any
# corner by more than it did before.

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE_IN)
read_db $build/$stage.odb

if {[file exists flow/$design/corners.tcl]} {
  source flow/$design/corners.tcl
} else {
  source flow/common/corners.tcl
}
source $platform/setRC.tcl
set ::clock_tree_built 1

# Read the parasitics first where the level asks for it (see eco.tcl)
set parasitics_first [expr {[info exists ::env(ECO_PARASITICS_FIRST)] && $::env(ECO_PARASITICS_FIRST)}]
if {$parasitics_first} {
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
}
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
if {!$parasitics_first} {
  foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
  }
}
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

set margin $::env(VT_TRIM_MARGIN)

# Worst slack of each corner and kind, in ps
proc corner_slacks {corners} {
  set slacks {}
  foreach corner $corners {
    foreach kind {max min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $kind]
      dict set slacks "$corner $kind" [expr {$slack * 1e12}]
    }
  }
  return $slacks
}
proc print_slacks {label slacks} {
  dict for {key slack} $slacks {
    puts [format "VT trim: %s, %s worst slack %.1f ps" $label $key $slack]
  }
}
set before [corner_slacks $corners]
print_slacks before $before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# A swap marks the cell's nets for the global router, which stops the
# session (signal 11 in addDirtyNet) unless it has started an incremental
# route. The wires stay as they are, so that route is never ended.
puts "VT trim: global routes [grt::have_routes], detailed routes [grt::have_detailed_routes]"
global_route -start_incremental

# Read the extracted parasitics again after swaps
# A swap lets the repair estimate the cell's nets again, so that its own
# reading can be optimistic: on top-30 the session read +25.3 ps at SS
# after four swaps, and a fresh session on the written database +17.1 ps.
# The wires stay as they are, so the extraction still holds for every net.
proc reread_parasitics {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Record each routed net's wire, to see at the end that no swap took it
# The resizer's own threshold swaps (repair_timing -sequence vt_swap) took
# the wires off every net of each cell they swapped, since the swap marks
# those nets for the incremental global route: signoff-10's top lost the
# wires of 8 nets at its 4 swapped scan port repeaters, and failed on them
# as open (routing, lvs and parasitics). Swaps are therefore made here by
# replace_cell, which keeps the wires, as the hold step's 30 swaps on that
# run did.
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set signatures [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
  }
  return $signatures
}
set wires_before [wire_signatures $block]

# The worst slack of a corner and kind, in ps
proc corner_slack {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}

# Repair setup by threshold swaps, reading the extraction again each round
# Each round takes, on every path under the margin at the first corner,
# the cell nearest the path's start whose threshold can go faster (regular
# to low, low to super-low). A swap that would take hold at a corner below
# both zero and its value before the swap is undone.
proc setup_trim {corners margin spef} {
  set corner [lindex $corners 0]
  set swaps 0
  set undone 0
  for {set round 0} {$round < 10} {incr round} {
    set path_ends [find_timing_paths -path_delay max -corner $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      break
    }
    # Read every path's cells before any swap: a swap updates the timing
    # and frees the paths found (signal 11 on the next path otherwise)
    set paths {}
    foreach path_end $path_ends {
      set names {}
      foreach pin [lreverse [[$path_end path] pins]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
          lappend names [$inst getName]
        }
      }
      lappend paths $names
    }
    set changed 0
    set block [ord::get_db_block]
    foreach names $paths {
      foreach name $names {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem flavor]} {
          continue
        }
        set faster "${stem}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]"
        set hold_before {}
        foreach other $corners {
          dict set hold_before $other [corner_slack $other min]
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
        set worse 0
        foreach other $corners {
          set slack [corner_slack $other min]
          if {$slack < 0 && $slack < [dict get $hold_before $other] - 0.05} {
            set worse 1
          }
        }
        if {$worse} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          incr undone
          continue
        }
        puts "VT trim: $name from $master to $faster for setup"
        incr swaps
        incr changed
        break
      }
    }
    reread_parasitics $corners $spef
    puts [format "VT trim: setup round %d, worst slack %.1f ps at %s on the extraction" $round [corner_slack $corner max] $corner]
    if {$changed == 0} {
      break
    }
  }
  puts "VT trim: $swaps cells to a faster threshold for setup, $undone undone for hold"
}
setup_trim $corners $margin $build/$stage.spef
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "vt_trim: the repair added $name, where only threshold swaps were asked for"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    # ASAP7 names end in _ASAP7_75t_R, _L or _SL: the stem must be the same
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $new {}]} {
      error "vt_trim: $name went from $old to $new, which is no threshold swap"
    }
    incr swapped
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "vt_trim: the cell count changed from [dict size $masters] to [llength [$block getInsts]]"
}
puts "VT trim: $swapped cells swapped to a faster threshold, setup margin $margin ps"
set after [corner_slacks $corners]
print_slacks after $after

# Hold trim: a slower threshold at the register that launches a hold miss
# The ECO repairs hold with buffers to a margin on estimated wires, and the
# routed result can read under it: on top-30, u_host_rx/port_data[460] to
# g_entry[6].stored[460] read -0.3 ps at FF once routed, between registers
# whose clocks arrive 74 ps apart. Each flop that launches a path under
# VT_TRIM_HOLD_MARGIN (3 ps unless given) at any corner goes to the regular
# threshold, which slows its clock to output; a swap that would take worst
# setup at any corner below both the setup margin and its value before the
# swap is undone.
proc hold_trim {block corners hold_margin setup_margin spef} {
  set swaps 0
  set undone 0
  set tried {}
  for {set round 0} {$round < 5} {incr round} {
    set starts {}
    foreach corner $corners {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path_end startpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $tried [$inst getName]] < 0} {
          lappend starts $inst
          lappend tried [$inst getName]
        }
      }
    }
    if {[llength $starts] == 0} {
      break
    }
    foreach inst $starts {
      set master [[$inst getMaster] getName]
      if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_(L|SL)$} $master]} {
        continue
      }
      set slower [regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_R}]
      set setup_before {}
      foreach corner $corners {
        dict set setup_before $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$slower] 0]
      set worse 0
      foreach corner $corners {
        set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
        if {$slack < $setup_margin && $slack < [dict get $setup_before $corner] - 0.05} {
          set worse 1
        }
      }
      if {$worse} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        incr undone
      } else {
        incr swaps
        puts "VT trim: [$inst getName] from $master to $slower for hold"
      }
    }
    reread_parasitics $corners $spef
  }
  puts "VT trim: $swaps launching flops to the regular threshold for hold, $undone undone for setup, hold margin $hold_margin ps"
}
set hold_margin [expr {[info exists ::env(VT_TRIM_HOLD_MARGIN)] ? $::env(VT_TRIM_HOLD_MARGIN) : 3}]
if {$hold_margin > 0} {
  hold_trim $block $corners $hold_margin $margin $build/$stage.spef
  set after [corner_slacks $corners]
  print_slacks "after the hold trim" $after
}

# Stop where a swap costs hold a miss it didn't have
foreach corner $corners {
  set old [dict get $before "$corner min"]
  set new [dict get $after "$corner min"]
  if {$new < 0 && $new < $old - 0.05} {
    error [format "vt_trim: hold at %s fell from %.1f to %.1f ps" $corner $old $new]
  }
}
# Stop where a net lost or changed its wire
set wires_after [wire_signatures $block]
set lost {}
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "vt_trim: [llength $lost] nets lost or changed their wires: [lrange $lost 0 9]"
}
puts "VT trim: every routed net keeps its wire ([dict size $wires_before] nets)"
write_db $build/$stage.odb
