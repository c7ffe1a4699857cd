# Power of the finished layout on one testbench activity, at the typical corner

source flow/setup.tcl
set corner [lindex $corners 0]
set name $::env(ACTIVITY_NAME)
set analysis $build/analysis
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db $build/$view_stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/views/${top}_$corner.spef

# Read the window's activity
set handle [open $analysis/activity_$name.window]
lassign [read $handle] activity_name window first_ns last_ns plusargs
close $handle

# Give every pin the activity of its net in the window
source flow/annotate_activity.tcl
set activity [annotate_activity $analysis $name]
set annotation [dict get $activity annotation]
set annotated_pct [dict get $activity annotated_pct]

# Proc to give the power groups in mW from report_power
proc power_groups {} {
  global corner
  with_output_to_variable text {report_power -corner $corner -digits 6}
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
      dict set groups $group [expr {$total * 1000.0}]
    }
  }
  foreach needed {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $needed]} {
      puts $text
      puts "power: MISS no $needed row in report_power"
      exit 1
    }
  }
  return $groups
}

# Proc to name a pin as the timer does, without escapes
proc plain_name {name} {
  string map {\\ {}} $name
}

# Proc to list the clock pins below clock gates, with the clock that feeds each gate. Which is regional for the
# four regional gates, with the gates below them left as they are, local for the gates below those, or all for
# every gate.
proc gated_clock_pins {which} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set regional [regexp {^u_gate_[a-z]+\.u_cell$} [$inst getName]]
    if {($which eq "regional" && !$regional) || ($which eq "local" && $regional)} {
      continue
    }
    set source [lindex [clock_trace [$inst findITerm CLK]] 0]
    lappend queue [list [$inst findITerm GCLK] [expr {$source eq "reg_clk" ? "reg_clk" : "core_clk"}]]
  }
  set pins {}
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item output clock
    set output_name "[[$output getInst] getName]/[[$output getMTerm] getName]"
    if {[dict exists $visited $output_name]} {
      continue
    }
    dict set visited $output_name 1
    dict set pins [plain_name $output_name] $clock
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      dict set pins [plain_name "[$inst getName]/[[$sink getMTerm] getName]"] $clock
      set master [[$inst getMaster] getName]
      set passes [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]
      if {$passes || ($which eq "all" && [string match *sdlclkp* $master])} {
        # The antenna repair hangs gates with an open output on some nets, clock nets among them
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend queue [list $next $clock]
          }
        }
      }
    }
  }
  return $pins
}

# Proc to run every gated clock pin at its clock's full rate, the data activity kept
proc open_gates {which} {
  set wanted [gated_clock_pins $which]
  set by_clock {core_clk {} reg_clk {}}
  foreach pin [get_pins -hierarchical *] {
    set key [plain_name [get_full_name $pin]]
    if {[dict exists $wanted $key]} {
      dict lappend by_clock [dict get $wanted $key] $pin
    }
  }
  set count 0
  dict for {clock pins} $by_clock {
    if {[llength $pins]} {
      set_power_activity -pins $pins -activity 2 -duty 0.5 -clock $clock
      incr count [llength $pins]
    }
  }
  puts "power: $which gates opened, $count clock pins at the full rate of [dict size $wanted] found"
  if {$count != [dict size $wanted]} {
    puts "power: MISS [expr {[dict size $wanted] - $count}] gated clock pins not found by the timer"
    exit 1
  }
}

# Report the layout as gated, then with the local gates open, then, from the window's activity again, with the
# regional gates open, then with every gate open
set gated [power_groups]
with_output_to_variable report {report_power -corner $corner -digits 6}
set handle [open $analysis/power_$name.rpt w]
puts $handle "Power on $name ($window window of $plusargs, $first_ns to $last_ns ns), $corner, [file tail $build]"
puts $handle $annotation
puts $handle $report
open_gates local
set local [power_groups]
annotate_activity $analysis $name
open_gates regional
set regional [power_groups]
open_gates all
set ungated [power_groups]
with_output_to_variable report {report_power -corner $corner -digits 6}
puts $handle "Every clock gate open, same data activity"
puts $handle $report
close $handle

# Write one row of the table
set total [dict get $gated Total]
set row [list $name $window $plusargs [format %.1f $first_ns] [format %.1f $last_ns] [format %.0f [expr {($last_ns - $first_ns) / 12.5}]] \
  [format %.2f $total]]
foreach group {Clock Sequential Macro Combinational} {
  lappend row [format %.2f [dict get $gated $group]] [format %.1f [expr {100.0 * [dict get $gated $group] / $total}]]
}
lappend row [format %.2f [dict get $local Total]] [format %.2f [dict get $regional Total]] [format %.2f [dict get $ungated Total]] \
  [format %.1f [expr {100.0 * (1.0 - $total / [dict get $ungated Total])}]] [format %.1f $annotated_pct]
set handle [open $analysis/power_$name.csv w]
puts $handle [join {activity window plusargs from_ns to_ns cycles total_mw clock_mw clock_pct sequential_mw sequential_pct
  macro_mw macro_pct combinational_mw combinational_pct local_gates_open_mw regional_gates_open_mw all_gates_open_mw
  gate_saving_pct
  annotated_pct} ,]
puts $handle [join [lmap item $row {expr {[string match {* *} $item] ? "\"$item\"" : $item}}] ,]
close $handle
puts [format "power: %s %.2f mW; clock tree %.2f, registers %.2f, SRAMs %.2f, logic %.2f; local gates open %.2f, regional gates open %.2f, all gates open %.2f mW" \
  $name $total [dict get $gated Clock] [dict get $gated Sequential] [dict get $gated Macro] [dict get $gated Combinational] \
  [dict get $local Total] [dict get $regional Total] [dict get $ungated Total]]
