# Constraint, macro and supply check of a placed stage

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/$::env(STAGE_IN).odb
source flow/common/libraries.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Read the constraints of one mode
# Any STA warning while reading means a name that matched nothing, so the
# Makefile fails on one in this log. The flow mode leaves scan_en free.
set mode $::env(CHECK_MODE)
if {$mode eq "flow"} {
  set ::env(SPU_SCAN_FREE) 1
} else {
  set ::env(SIGNOFF_MODE) $mode
}
puts "Reading constraints/$design.sdc in $mode mode"
read_sdc constraints/$design.sdc

# Check for unconstrained endpoints, loops and unclocked registers
# The shift mode holds test_mode at 1, and OpenSTA passes no edge through a
# clock gate whose SE is held at 1, so every gated register reads as
# unclocked there. That mode's constraints are only read here, and sign-off
# times it.
if {$mode ne "shift"} {
  estimate_parasitics -placement
  set report $build/$::env(STAGE_IN)_check_setup_$mode.rpt
  check_setup -verbose > $report

  # The raw resets have no input delay and end at the synchronizers' first
  # stages, or at the top at the partitions' reset pins, where set_max_delay
  # bounds them, so those lines are expected. So is the partition's static
  # partition_id, which set_max_delay bounds in the same way.
  set file [open $report]
  set findings {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(core_rst_n|ring_rst_n|partition_id\[[0-7]\]|\S*reset_sync/stage_first\S*/D|u_partition_[0-7]/(core|ring)_rst_n)$} $line]} {
      continue
    }
    if {[regexp {^Warning: There are \d+ (input ports missing set_input_delay|unconstrained endpoints)\.$} $line]} {
      continue
    }
    lappend findings $line
  }
  close $file
  check [expr {[llength $findings] == 0}] "check_setup is clean but for the resets ([llength $findings] findings in $report)"
}

# Check every supply pin is on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
check [expr {$open_supply == 0}] "every supply pin connected ($open_supply open)"
foreach net {VDD VSS} {
  check [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "$net grid connected $message"
}

# Check each macro is fixed, on the manufacturing grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  lassign [$inst getOrigin] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    check [expr {$dx <= 0 || $dy <= 0}] "$name clear of [$other getName]"
  }
}

if {$failures} {
  puts "check_stage: $failures failed"
  exit 1
}
puts "check_stage: all passed"
