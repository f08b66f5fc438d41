# Cell models for gate-level runs

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(CELLS_OUT)

# Read every threshold flavour at TT, functions only
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty -ignore_miss_func $lib
  }
}
write_verilog -noattr $output

# Add the clock gates, whose latch Liberty gives only as a state table. The
# latch is open while CLK is low, so it closes on the rising edge and holds
# through the high phase.
set gates {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib]] {
  set file [open $lib]
  foreach {match name} [regexp -all -inline {cell \((ICG\w+)\)} [read $file]] {
    lappend gates $name
  }
  close $file
}
set file [open $output a]
foreach name $gates {
  puts $file "
module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @*
    if (!CLK)
      IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule"
}
close $file
puts "Cell models: [llength $gates] clock gates added to $output"
