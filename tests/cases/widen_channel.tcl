# Wide channel for the channel check

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Move the east partition of the north row 10 um further east
set inst [$block findInst u_partition_7]
set location [$inst getLocation]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
$inst setPlacementStatus FIRM
puts "Moved u_partition_7 10 um east"

write_db $::env(CHECK_ODB)
