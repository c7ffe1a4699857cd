# Clock tree against its targets

source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/eco.odb"}]
read_db $database
set ::clock_tree_built 1
read_functional_constraints
hold_scan_enable
set block [ord::get_db_block]
puts "clock report: $database at $slow_corner, late arrivals derated"

# Take parasitics from the routes, or estimate them where the design is not routed yet
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extract with the kit's maximum-RC rules, which sign-off uses at the slow corner. The platform's own rules read
# less wire capacitance and put the trees 0.1 to 0.17 ns earlier than sign-off's extraction does.
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
} else {
  puts "clock report: no routes, parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Limits
set insertion_limit 3.5
set skew_limit 0.6
set port_window {3.2 3.5}
set gated_share_limit 0.85

set misses 0
set report [open $build/clock_report.rpt w]

# Proc to print one figure against its limit
proc judge {label figure pass} {
  global misses report
  set verdict [expr {$pass ? "PASS" : "MISS"}]
  if {!$pass} {
    incr misses
  }
  set line [format "%-44s %-28s %s" $label $figure $verdict]
  puts "clock report: $line"
  puts $report $line
}

# Proc to print a hand-off figure that has no limit
proc figure {label value} {
  global report
  set line [format "%-44s %s" $label $value]
  puts "clock report: $line"
  puts $report $line
}

# Arrival at every flop and macro clock pin, grouped by region
set arrivals {}
set unclocked {}
dict for {region names} [clock_sinks_by_region] {
  foreach name $names {
    set arrival [clock_arrival_at $name $slow_corner]
    if {[llength $arrival] != 2} {
      lappend unclocked $name
      continue
    }
    lassign $arrival early late
    dict lappend arrivals $region [list $name [expr {($early + $late) / 2.0}] $late]
  }
}
judge "clock pins without a clock arrival" "[llength $unclocked] [lrange $unclocked 0 3]" [expr {[llength $unclocked] == 0}]
if {![dict exists $arrivals root] || ![dict exists $arrivals reg_clk]} {
  judge "root and reg_clk sinks found" "[dict keys $arrivals]" 0
}

# Insertion delay, latest pin of each clock
foreach {clock regions} {core_clk {root search cfo xcorr avg} reg_clk {reg_clk}} {
  set latest {"" 0.0}
  foreach region $regions {
    if {![dict exists $arrivals $region]} {
      judge "region $region" "no sinks" 0
      continue
    }
    foreach item [dict get $arrivals $region] {
      if {[lindex $item 2] > [lindex $latest 1]} {
        set latest [list [lindex $item 0] [lindex $item 2]]
      }
    }
  }
  judge "$clock insertion, latest pin (<= $insertion_limit ns)" [format "%.3f ns" [lindex $latest 1]] \
    [expr {[lindex $latest 1] <= $insertion_limit}]
  figure "  at" [lindex $latest 0]
}

# Skew over all core_clk pins, then in each region, from underated arrivals
set all_core {}
foreach region {root search cfo xcorr avg} {
  if {[dict exists $arrivals $region]} {
    lappend all_core {*}[lmap item [dict get $arrivals $region] { lindex $item 1 }]
  }
}
if {[llength $all_core]} {
  set skew [expr {[tcl::mathfunc::max {*}$all_core] - [tcl::mathfunc::min {*}$all_core]}]
  judge "core_clk skew, all pins (<= $skew_limit ns)" [format "%.3f ns" $skew] [expr {$skew <= $skew_limit}]
}
foreach region {root search cfo xcorr avg reg_clk} {
  if {![dict exists $arrivals $region]} {
    continue
  }
  set values [lmap item [dict get $arrivals $region] { lindex $item 1 }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  judge [format "region %-8s %5d pins, skew (<= %.1f ns)" $region [llength $values] $skew_limit] \
    [format "%.3f ns (%.3f to %.3f, mean %.3f)" [expr {$high - $low}] $low $high $mean] [expr {$high - $low <= $skew_limit}]
}

# Trunk latency to each regional gate
foreach region {search cfo xcorr avg} {
  set arrival [clock_arrival_at u_gate_$region.u_cell/CLK $slow_corner]
  if {[llength $arrival] != 2} {
    judge "trunk to u_gate_$region" "no arrival" 0
    continue
  }
  figure "trunk latency to u_gate_$region" [format "%.3f ns (late %.3f ns)" [expr {[tcl::mathop::+ {*}$arrival] / 2.0}] [lindex $arrival 1]]
}

# Each local gate: its clock, earlier than the registers', and the latency of the pins below it
set by_gate [clock_sinks_by_gate]
foreach name [local_clock_gates] {
  set arrival [clock_arrival_at $name/CLK $slow_corner]
  if {[llength $arrival] != 2 || ![dict exists $by_gate $name]} {
    judge "local gate $name" "no arrival or no sinks" 0
    continue
  }
  set values [lmap pin [dict get $by_gate $name] { tcl::mathop::/ [tcl::mathop::+ {*}[clock_arrival_at $pin $slow_corner]] 2.0 }]
  figure [format "local gate %s" [string map {.u_cell ""} $name]] [format "%s, %d pins, gate %.3f ns, pins %.3f to %.3f ns" \
    [lindex [clock_trace [[$block findInst $name] findITerm CLK]] 0] [llength $values] \
    [expr {[tcl::mathop::+ {*}$arrival] / 2.0}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# West port registers: those that capture fe_* inputs and those that drive fe_* outputs
set port_registers {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fe_* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_after [$bterm getNet] 6]
  } else {
    set found [registers_before [$bterm getNet] 6]
  }
  if {![llength $found]} {
    lappend unregistered $name
  }
  lappend port_registers {*}$found
}
set port_registers [lsort -unique $port_registers]
judge "fe_* ports without a port register" "[llength $unregistered] [lrange $unregistered 0 3]" [expr {[llength $unregistered] == 0}]
set port_late {}
foreach name $port_registers {
  set arrival [clock_arrival_at $name/CLK $slow_corner]
  if {[llength $arrival] == 2} {
    lappend port_late [list $name [lindex $arrival 1]]
  }
}
if {[llength $port_late] == 0} {
  judge "west port registers" "none found" 0
} else {
  set sorted [lsort -real -index 1 $port_late]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  lassign $port_window low high
  judge "west port registers, [llength $port_late] ($low to $high ns late)" \
    [format "%.3f to %.3f ns" [lindex $earliest 1] [lindex $latest 1]] \
    [expr {[lindex $earliest 1] >= $low && [lindex $latest 1] <= $high}]
  figure "  earliest" [lindex $earliest 0]
  figure "  latest" [lindex $latest 0]
}

# Share of core_clk flops behind a clock gate
set core_flops 0
set gated_flops 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  lassign [clock_trace [$inst findITerm CLK]] region gated
  if {$region in {root search cfo xcorr avg}} {
    incr core_flops
    incr gated_flops $gated
  }
}
set local_flops 0
foreach {name pins} $by_gate {
  if {$name ni {root search cfo xcorr avg reg_clk}} {
    incr local_flops [llength [lsearch -all -inline -not [lmap pin $pins { expr {[[[$block findInst [file dirname $pin]] getMaster] isBlock] ? "" : $pin} }] ""]]
  }
}
figure "core_clk flops behind a local gate" "$local_flops, on [llength [local_clock_gates]] local gates"
set share [expr {$core_flops ? double($gated_flops) / $core_flops : 0.0}]
judge "core_clk flops behind a clock gate (>= [expr {int($gated_share_limit * 100)}]%)" \
  [format "%.1f%% (%d of %d)" [expr {100.0 * $share}] $gated_flops $core_flops] [expr {$share >= $gated_share_limit}]

close $report
if {$misses} {
  puts "clock report: FAIL, $misses misses"
  exit 1
}
puts "clock report: PASS"
