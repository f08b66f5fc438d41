# Cluster library views at SS and FF

source flow/common/corners.tcl

# Read the partition's timing view of each corner
set partition_views $::env(PARTITION_VIEWS)
foreach corner $corners {
  read_liberty -corner $corner $partition_views/spu_partition_$corner.lib
}
