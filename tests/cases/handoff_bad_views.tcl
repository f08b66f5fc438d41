# Bad copies of the partition's hand-off views

lassign $argv fault source target
set design spu_partition
file mkdir $target
foreach name [list $design.lef ${design}_SS.lib ${design}_TT.lib ${design}_FF.lib] {
  file copy -force $source/$name $target/$name
}

# Cut the SS view in the middle of its pin list
if {$fault eq "truncated_liberty"} {
  set file [open $target/${design}_SS.lib]
  set text [read $file]
  close $file
  set file [open $target/${design}_SS.lib w]
  puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
  close $file
  puts "handoff_bad_views: ${design}_SS.lib cut to [file size $target/${design}_SS.lib] bytes"

# Take the first signal pin out of the abstract
} elseif {$fault eq "missing_pin"} {
  set file [open $target/$design.lef]
  set text [read $file]
  close $file
  if {![regexp {\n  PIN (\S+)\n.*?\n  END \1\n} $text block pin] || [string match *USE\ POWER* $block]} {
    puts "handoff_bad_views: no signal pin found in $design.lef"
    exit 1
  }
  set file [open $target/$design.lef w]
  puts -nonewline $file [string map [list $block \n] $text]
  close $file
  puts "handoff_bad_views: pin $pin taken out of $design.lef"
} else {
  puts "handoff_bad_views: unknown fault $fault"
  exit 1
}
