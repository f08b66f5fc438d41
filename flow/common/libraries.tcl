# Library views

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout views when starting from a netlist
if {[info exists read_layout_views] && $read_layout_views} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
  }
}

# The kit's combinational tables carry timing groups on output pins
suppress_message STA 1212

# Read the Liberty of the three threshold flavours at one corner, SS unless set
set lib_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}
