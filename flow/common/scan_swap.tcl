# Scan flop swap

set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE_IN).odb
set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer first stages stay plain flops
# A first stage may go metastable, so it must not drive a scan input or
# take part in a shift.
set sync_first_pattern {*stage_first*}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set unscannable {}

# Swap each DFFHQN for the SDFH of its drive and threshold flavour
# Both cells have the same inverting QN output, so the function is unchanged.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[string match $sync_first_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  $inst rename "${name}__swap"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

# Report the swap
puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
puts "Scan swap: [llength $unscannable] flops without a scan equivalent"
foreach name $unscannable {
  puts "  unscannable $name"
}

write_db $build/$::env(STAGE_OUT).odb
