# SLVT share of the cluster

fconfigure stdout -buffering line
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
set partition_odb $::env(PARTITION_ODB)
set top_odb $::env(TOP_ODB)

proc open_block {path design} {
  if {![file readable $path]} {
    puts "FAIL missing database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    puts "FAIL $path holds [$block getName], not $design"
    exit 1
  }
  return $block
}

# Count the standard cells of one level by threshold flavour
# Taps, fillers and decaps are physical cells, so they are left out, as in
# the sign-off command's cell count. A cell whose name gives no flavour fails
# the check.
proc count_flavours {block} {
  set counts [dict create SL 0 L 0 R 0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts blocks
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      puts "FAIL cell [$inst getName] of $name has no threshold flavour in its name"
      exit 1
    }
    dict incr counts $flavour
  }
  return $counts
}

puts "SLVT share: reading $partition_odb and $top_odb"
set partition [count_flavours [open_block $partition_odb spu_partition]]
set top_block [open_block $top_odb marcasite_spu]
set top [count_flavours $top_block]

# Count the partition copies at the top
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_partition"} {
    incr copies
  }
}
if {$copies != 8} {
  puts "FAIL $copies copies of spu_partition at the top, 8 expected"
  exit 1
}

# Report each level and the cluster
set total_slvt 0
set total_cells 0
foreach {level counts weight} [list spu_partition $partition $copies marcasite_spu $top 1] {
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$cells == 0} {
    puts "FAIL $level has no standard cells"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%-14s %8d cells  SLVT %7d  LVT %7d  RVT %7d  SLVT share %5.1f%%  (x%d)" \
    $level $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $weight]
  incr total_slvt [expr {$weight * [dict get $counts SL]}]
  incr total_cells [expr {$weight * $cells}]
}
set share [expr {100.0 * $total_slvt / $total_cells}]
puts [format "FIGURE slvt_share_pct %.2f (%d of %d cells)" $share $total_slvt $total_cells]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share %.2f%% over %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS SLVT share %.2f%% within %.1f%%" $share $limit_pct]
