# SLVT copy of the partition for the SLVT share check

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every LVT cell to its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Swapped $swapped LVT cells to SLVT"

write_db $::env(CHECK_ODB)
