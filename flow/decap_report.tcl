# Decap and spare report

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 1.80
set frequency 80e6
set report_file $::env(DECAP_REPORT)
set handle [open $report_file w]
puts "decap: $database"

# Proc to print a line and keep it in the report
proc note {text} {
  global handle
  puts "decap: $text"
  puts $handle $text
}

# Read each decap cell's capacitance at tt from the device-model table
set capacitance {}
set table [open runs/decap/decap_capacitance.csv]
foreach line [split [read $table] "\n"] {
  set fields [split $line ,]
  if {[lindex $fields 1] eq "tt"} {
    dict set capacitance [lindex $fields 0] [lindex $fields 5]
  }
}
close $table
foreach cell $decap_cells {
  if {![dict exists $capacitance $cell] || ![string is double -strict [dict get $capacitance $cell]]} {
    puts "decap: FAIL, no capacitance for $cell in runs/decap/decap_capacitance.csv"
    exit 1
  }
}

# Count decaps, plain fill and spares, and keep each decap's place and capacitance
set counts {}
set areas {}
set decaps {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  if {$master in [concat $decap_cells $filler_cells]} {
    dict incr counts $master
    dict set areas $master [expr {([dict exists $areas $master] ? [dict get $areas $master] : 0.0) + $area}]
  }
  if {$master in $decap_cells} {
    set box [$inst getBBox]
    lappend decaps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [dict get $capacitance $master]
  }
  if {[string match spare_g* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
}
if {![llength $decaps]} {
  puts "decap: FAIL, no decap cells in $database"
  exit 1
}
set total_count 0
set total_area 0.0
set total_capacitance 0.0
note "cell,count,area_um2,capacitance_pf"
foreach master [concat $decap_cells $filler_cells] {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  set area [expr {[dict exists $areas $master] ? [dict get $areas $master] : 0.0}]
  set cap [expr {$master in $decap_cells ? $count * [dict get $capacitance $master] / 1000.0 : 0.0}]
  note [format "%s,%d,%.0f,%.1f" $master $count $area $cap]
  if {$master in $decap_cells} {
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    set total_capacitance [expr {$total_capacitance + $cap}]
  }
}
note [format "decap total,%d,%.0f,%.1f" $total_count $total_area $total_capacitance]
note [format "spare cells,%d,%.0f," $spare_count $spare_area]

# Proc to sum the decap within a radius of a point, in pF
proc decap_within {x y radius} {
  global decaps
  set sum 0.0
  foreach {decap_x decap_y cap} $decaps {
    if {hypot($decap_x - $x, $decap_y - $y) <= $radius} {
      set sum [expr {$sum + $cap}]
    }
  }
  expr {$sum / 1000.0}
}

# Decap near the trunk, the regional gates and the local gates' feed drivers
note "place,x_um,y_um,decap_50um_pf,decap_100um_pf,decap_200um_pf"
set places {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    lappend places [$inst getName]
  }
}
lappend places u_gate_search.u_cell u_gate_cfo.u_cell u_gate_xcorr.u_cell u_gate_avg.u_cell
foreach inst [$block getInsts] {
  if {[string match clock_feed_* [$inst getName]]} {
    lappend places [$inst getName]
  }
}
foreach name $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "decap: FAIL, no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  note [format "%s,%.1f,%.1f,%.2f,%.2f,%.2f" $name $x $y [decap_within $x $y 50] [decap_within $x $y 100] \
    [decap_within $x $y 200]]
}

# Switched capacitance of the packet window, P / (V^2 f), from the power at tt
if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
  set power_handle [open $::env(POWER_TABLE)]
  set header [split [gets $power_handle] ,]
  set column [lsearch -exact $header total_mw]
  set found {}
  while {[gets $power_handle line] >= 0} {
    if {[string match packet,* $line] || [string match search,* $line]} {
      regexp {^([a-z]+),} $line -> name
      set fields [split [regsub {"[^"]*"} $line {}] ,]
      dict set found $name [lindex $fields $column]
    }
  }
  close $power_handle
  if {![dict exists $found packet] || ![dict exists $found search]} {
    puts "decap: FAIL, no packet or search row in $::env(POWER_TABLE)"
    exit 1
  }
  set packet_mw [dict get $found packet]
  set search_mw [dict get $found search]
  set switched [expr {$packet_mw * 1e-3 / ($supply * $supply * $frequency) * 1e12}]
  set step [expr {($packet_mw - $search_mw) * 1e-3 / ($supply * $supply * $frequency) * 1e12}]
  note [format "packet power %.2f mW, switched capacitance %.1f pF a cycle, decap %.1f pF, ratio %.1f" $packet_mw \
    $switched $total_capacitance [expr {$total_capacitance / $switched}]]
  note [format "step from search (%.2f mW) to packet: %.1f pF a cycle more, %.0f pC a cycle at %.2f V" $search_mw $step \
    [expr {$step * $supply}] $supply]
}
# First estimate of the droop as each regional gate opens: one cycle's charge of the region's clock tree, gates,
# registers and SRAMs in the packet window, drawn from the decap inside the region's box alone, with no help from
# the supply or the idle logic
if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
  set region_mw {}
  set groups_handle [open $::env(POWER_GROUPS)]
  set header [split [gets $groups_handle] ,]
  set region_column [lsearch -exact $header region]
  set mw_column [lsearch -exact $header mw]
  while {[gets $groups_handle line] >= 0} {
    set fields [split $line ,]
    set region [lindex $fields $region_column]
    set sum [expr {[dict exists $region_mw $region] ? [dict get $region_mw $region] : 0.0}]
    dict set region_mw $region [expr {$sum + [lindex $fields $mw_column]}]
  }
  close $groups_handle
  note "region,box_um,packet_mw,charge_pc_per_cycle,decap_in_box_pf,droop_mv"
  dict for {region pins} [clock_sinks_by_region] {
    if {$region ni {cfo xcorr avg} || ![dict exists $region_mw $region]} {
      continue
    }
    set left 1e9
    set bottom 1e9
    set right -1e9
    set top -1e9
    foreach pin $pins {
      set box [[$block findInst [file dirname $pin]] getBBox]
      set left [expr {min($left, [$box xMin] / double($dbu))}]
      set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
      set right [expr {max($right, [$box xMax] / double($dbu))}]
      set top [expr {max($top, [$box yMax] / double($dbu))}]
    }
    set inside 0.0
    foreach {decap_x decap_y cap} $decaps {
      if {$decap_x >= $left && $decap_x <= $right && $decap_y >= $bottom && $decap_y <= $top} {
        set inside [expr {$inside + $cap / 1000.0}]
      }
    }
    set mw [dict get $region_mw $region]
    set charge [expr {$mw * 1e-3 / ($supply * $frequency) * 1e12}]
    note [format "%s,%.0f %.0f %.0f %.0f,%.2f,%.1f,%.1f,%.0f" $region $left $bottom $right $top $mw $charge $inside \
      [expr {1000.0 * $charge / $inside}]]
  }
}
close $handle
puts "decap: report in $report_file"
