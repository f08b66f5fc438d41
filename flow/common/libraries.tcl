# Slow corner views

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

# Read the SS Liberty of the three threshold flavours
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}

# Keep repair off the cells that synthesis leaves out
# The xp cells are weak and the HB cells are delay cells, and DFFHQx4 has no
# scan twin.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]

