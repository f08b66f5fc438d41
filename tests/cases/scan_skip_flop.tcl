# Scan chain with one flop bypassed

# Connect the scan input of a flop to the net before its predecessor, which
# leaves the predecessor out of the chain. The chain is one flop shorter than
# the stitcher's report and shifts inverted.
set skipped ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$scan_net eq "NULL" || $output_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] getName] ne [$inst getName]} {
      $iterm connect $scan_net
      set skipped [$inst getName]
      puts "scan_skip_flop: $skipped left out, [[$iterm getInst] getName] now takes its scan input"
      break
    }
  }
  if {$skipped ne ""} {
    break
  }
}
if {$skipped eq ""} {
  error "scan_skip_flop: no scan flop feeds another"
}
