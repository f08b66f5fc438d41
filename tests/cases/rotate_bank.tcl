# Rotated bank for the floorplan check

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Turn the first west bank to R0, so its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    puts "Rotating [$inst getName] from MY to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

write_db $::env(CHECK_ODB)
