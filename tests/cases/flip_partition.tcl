# Flipped partition and moved pin for the top floorplan check

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Turn a north partition to MX, so its spine edge faces away from the spine
set inst [$block findInst u_partition_5]
puts "Flipping [$inst getName] from [$inst getOrient] to MX"
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM

# Move a host link pin from M7 to M5
set bterm [$block findBTerm {host_rx_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$rect
puts "Moved host_rx_data\[0\] to M5"

write_db $::env(CHECK_ODB)
