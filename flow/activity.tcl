# Switching activity of the hand-off netlist in a testbench window

# Arguments: netlist, output folder, activity name, window (run, search or packet), then the run's plusargs
lassign $argv netlist out name window
set plusargs [lrange $argv 4 end]
set kit_verilog $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set scope styrax_sync_tb.dut
file mkdir $out

# List the sources: the package that the testbench imports, the testbench as design.json gives it, netlist,
# SRAM models, the window and the kit's cell models
package require json
set handle [open design.json]
set bench_files [dict get [json::json2dict [read $handle]] bench files]
close $handle
set handle [open $out/sources_$name.f w]
puts $handle [join [list rtl/styrax_pkg.sv {*}$bench_files $netlist {*}[lsort [glob tb/models/*.sv]] \
  tb/activity_window.sv -v $kit_verilog/primitives.v -v $kit_verilog/sky130_fd_sc_hd.v] \n]
close $handle

# Proc to run the testbench once, with activity from a start time or without
proc simulate {log from_ns saif} {
  global out name window plusargs scope threads
  set ::env(SIM_THREADS) $threads
  set start [clock seconds]
  # Give the start in ticks of the 1 ps precision
  set from_ticks [expr {$from_ns eq "" ? "" : round($from_ns * 1000.0)}]
  set status [catch {exec tools/activity.sh $out/sources_$name.f styrax_sync_tb $log $scope $from_ticks $saif \
    -DFUNCTIONAL -DUNIT_DELAY= {*}$plusargs +window=$window +period_ns=12.5} message]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts "activity: $name [file tail $log] took [expr {[clock seconds] - $start}] s"
  if {$status} {
    puts "activity: $name simulation failed: $message"
    puts [join [lrange [split $text \n] end-15 end] \n]
    exit 1
  }
  if {[regexp -line {^(ACTIVITY ERROR|BENCH ERROR|BENCH FAIL).*$} $text error]} {
    puts "activity: $name $error"
    exit 1
  }
  if {$window eq "run" && ![regexp -line {^BENCH PASS$} $text]} {
    puts "activity: $name run ended without BENCH PASS, see $log"
    exit 1
  }
  if {![regexp -line {^ACTIVITY WINDOW ([0-9.]+) ([0-9.]+)$} $text -> first last]} {
    puts "activity: $name window never closed, see $log"
    exit 1
  }
  return [list $first $last]
}

# Find the window, unless it is the whole run, then write its activity
if {$window eq "run"} {
  set from_ns 0
} else {
  lassign [simulate $out/window_$name.log "" ""] from_ns to_ns
  puts "activity: $name window $from_ns to $to_ns ns"
}
set saif $out/activity_$name.saif
file delete $saif
lassign [simulate $out/activity_$name.log $from_ns $saif] first last
if {$first != $from_ns} {
  puts "activity: $name window opened at $first ns in the second run, not $from_ns ns"
  exit 1
}
if {![file exists $saif] || [file size $saif] == 0} {
  puts "activity: $name wrote no activity"
  exit 1
}

# Record the window beside the activity
set handle [open $out/activity_$name.window w]
puts $handle [list $name $window $first $last $plusargs]
close $handle
puts [format "activity: %s, %s window of %s, %.1f to %.1f ns (%.0f cycles), in %s" $name $window $plusargs \
  $first $last [expr {($last - $first) / 12.5}] $saif]
