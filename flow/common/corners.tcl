# Library views at SS and FF

set platform $::env(FLOW_HOME)/platforms/asap7

# The kit's combinational tables carry timing groups on output pins
suppress_message STA 1212

# Read one corner by default, or both for repair
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
