# Threshold trim of the routed and repaired database
#
# The ECO repairs setup on the extracted parasitics of the database that it
# starts from, with estimated wires on the nets that it changes, and then
# routes every net again. Its estimate can be optimistic: on top-26 the
# repair read +22.2 ps at SS, and the routed result's own extraction
# +11.8 ps, on u_partition_6/scan_in[0] and the far scan outputs. This stage
# reads the routed result's own extraction and repairs setup to a margin by
# threshold swaps alone. A swap keeps the cell's footprint and pins, so
# placement, wires and extraction stay as they are, and no route follows.
# A swap speeds a path up, so the stage stops if hold then misses at any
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
repair_timing -setup -setup_margin $margin -sequence vt_swap -repair_tns 100 -max_passes 10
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

# Stop where a swap costs hold a miss it didn't have
foreach corner $corners {
  set old [dict get $before "$corner min"]
  set new [dict get $after "$corner min"]
  if {$new < 0 && $new < $old - 0.05} {
    error [format "vt_trim: hold at %s fell from %.1f to %.1f ps" $corner $old $new]
  }
}
write_db $build/$stage.odb
