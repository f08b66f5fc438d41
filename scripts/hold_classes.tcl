# Hold buffers by path class

fconfigure stdout -buffering line
set odb $::env(HOLD_ODB)
puts "Hold classes: reading $odb"
if {![file isfile $odb] || ![file readable $odb]} {
  puts "FAIL cannot read $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL cannot read $odb: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL $odb holds no placed design"
  exit 1
}

# Name hold buffers as the resizer does
# repair_timing -hold names each buffer it adds holdN, in every session,
# the ECO's included.
set hold_pattern {(^|/)hold[0-9]+$}

proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a net through buffers to the pins that end it
proc net_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      } else {
        set kind logic
      }
      lappend sinks [list $kind "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Follow a net back through hold buffers to its driver
proc net_driver {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_hold $inst]} {
      return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]]
    }
  }
  return [list none deep]
}

# Find the clock branch of a register: its clock gate, or the port
proc clock_branch {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return [$inst getName]
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Class each hold buffer by its driver and the pins its chain reaches
# An SRAM pin anywhere beyond the buffer makes it an SRAM input, a port at
# either end a port path, and a chain that reaches only SI pins a scan hop.
set classes {scan_hop sram_input port functional}
set counts [dict create]
set endpoints [dict create]
set units [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set endpoints $class [dict create]
  dict set units $class [dict create]
}
set total 0
set cells 0
set crossing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  incr cells
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    puts "FAIL hold buffer [$inst getName] is not connected"
    exit 1
  }
  set sinks [net_sinks $output]
  set kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  lassign [net_driver $input] driver_kind driver_name
  if {"macro" in $kinds} {
    set class sram_input
  } elseif {"port" in $kinds || $driver_kind eq "port"} {
    set class port
  } elseif {$kinds eq "scan"} {
    set class scan_hop
  } else {
    set class functional
  }
  dict incr counts $class
  if {$class eq "scan_hop" && $driver_kind eq "cell"} {
    set launch [$block findInst [file dirname $driver_name]]
    set capture [$block findInst [file dirname [lindex $sinks 0 1]]]
    if {$launch ne "NULL" && $capture ne "NULL" && [clock_branch $launch] ne [clock_branch $capture]} {
      incr crossing
    }
  }
  foreach sink $sinks {
    set name [lindex $sink 1]
    dict set endpoints $class $name 1
  }
  set unit [lindex [split [lindex $sinks 0 1] /] 0]
  regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
  dict update units $class class_units {
    dict incr class_units $unit
  }
}

# Report each class with the units its buffers feed most
puts [format "Hold buffers: %d of %d cells" $total $cells]
foreach class $classes {
  set unit_counts [lsort -integer -decreasing -stride 2 -index 1 [dict get $units $class]]
  set leading {}
  foreach {unit count} [lrange $unit_counts 0 9] {
    lappend leading "$unit $count"
  }
  puts [format "Hold class %-10s %6d buffers, %6d endpoints; %s" $class [dict get $counts $class] \
    [dict size [dict get $endpoints $class]] [join $leading ", "]]
}
puts [format "Scan hop buffers on hops between two clock branches: %d of %d" $crossing [dict get $counts scan_hop]]
puts [format "PASS hold classes of %s: scan hop %d, SRAM input %d, port %d, functional %d, total %d" $odb \
  [dict get $counts scan_hop] [dict get $counts sram_input] [dict get $counts port] [dict get $counts functional] $total]
