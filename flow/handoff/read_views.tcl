# Read-back of the LEF and Liberty views of one level in OpenROAD

fconfigure stdout -buffering line
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "Read-back: $out/$design.lef and the Liberty of each corner"

# Read the kit's layout views, the partition's for the top, then this level's
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
if {$design ne "spu_partition"} {
  read_lef $::env(PARTITION_VIEWS)/spu_partition.lef
}
if {[catch {read_lef $out/$design.lef} message]} {
  puts "FAIL $out/$design.lef does not read: $message"
  exit 1
}

# Check the abstract's class, size and pins
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $out/$design.lef has no macro $design"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } elseif {[llength [$mterm getMPins]] == 0} {
    puts "FAIL LEF pin [$mterm getName] has no shape"
    exit 1
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
if {![$master isBlock] || $width <= 0 || $height <= 0 || [llength $supplies] < 2} {
  puts "FAIL $design in the LEF: class [$master getType], $width x $height um, [llength $supplies] supply pins"
  exit 1
}
puts "LEF: $design, [$master getType], $width x $height um, [llength $lef_pins] signal pins, supplies $supplies"

# Read each Liberty view and hold its pins to the LEF's
set failed 0
foreach corner {SS TT FF} {
  set file $out/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    puts "FAIL $file does not read: $message"
    exit 1
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    puts "FAIL $file has no cell $design"
    exit 1
  }
  set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
  set bits {}
  foreach name $names {
    if {$name ni $supplies && [lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  set bits [lsort $bits]
  set arcs [llength [$cell timing_arc_sets]]
  set missing {}
  foreach pin $lef_pins {
    if {$pin ni $bits} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $bits {
    if {$pin ni $lef_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    puts "FAIL pins at $corner: [llength $missing] in the LEF only ([lrange $missing 0 4]), [llength $extra] in the Liberty only ([lrange $extra 0 4])"
    set failed 1
  } elseif {$arcs == 0} {
    puts "FAIL $file has no timing arcs"
    set failed 1
  } else {
    puts "Liberty $corner: $design with [llength $bits] pins, as in the LEF, and $arcs arc sets"
  }
}
if {$failed} {
  exit 1
}
puts "PASS LEF and Liberty of $design"
