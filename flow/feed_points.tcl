# Feed points at one edge

# Arguments: the feed points that flow/power.tcl wrote, the edge kept (west or east), the file to write
lassign $argv source_file edge output_file
if {$edge ni {west east}} {
  puts "feed: edge must be west or east, not '$edge'"
  exit 1
}
set handle [open $source_file]
set text [read $handle]
close $handle

# Read each net's points: layer, x and y in um
set points {}
foreach line [split $text \n] {
  if {[regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net body]} {
    dict set points $net [regexp -all -inline {\["met5", [-0-9.]+, [-0-9.]+\]} $body]
  }
}
if {[dict size $points] == 0} {
  puts "feed: no sources in $source_file"
  exit 1
}

# Keep the points at the chosen end of each strap
set lines {}
dict for {net list} $points {
  set xs [lmap point $list {lindex [regexp -inline {, ([-0-9.]+),} $point] 1}]
  set end [expr {$edge eq "west" ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}]
  set kept [lmap point $list x $xs {expr {$x == $end ? $point : [continue]}}]
  puts "feed: $net [llength $kept] of [llength $list] points, at x = $end um"
  lappend lines "sources.$net = \[[join $kept {, }]\]"
}

set handle [open $output_file w]
puts $handle "# Feed points of the supply straps at the $edge ends only, written by flow/feed_points.tcl from flow/power.tcl's"
puts $handle {[power]}
puts $handle [join $lines \n]
close $handle
