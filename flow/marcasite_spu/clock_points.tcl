# Clock points of the spine: the registers below a clock net and their
# arrivals, shared by the clock stage (cts.tcl) and the ECO's pad balance
# (pad_balance.tcl)

# Collect the register clock pins below a net
proc registers_below {root} {
  set pins {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc arrival_range {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc middle_arrival {pins} {
  lassign [arrival_range $pins] low high
  return [expr {($low + $high) / 2.0}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Take a pad out: its loads go to its input net, whose name is returned
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$pad findITerm Y]]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return [$input getName]
}
