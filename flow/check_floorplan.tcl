# Placed design against the floorplan and scan targets

source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
puts "check: $database"

# Proc to record a miss
proc miss {text} {
  global misses
  puts "check: MISS $text"
  incr misses
}

# Proc to turn a box into microns
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Proc to measure how much of a box the placed cells cover, less macros
proc cell_density {name box} {
  lassign $box left bottom right top
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [concat $::filler_cells $::decap_cells]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set overlap_x [expr {min($x1, $right) - max($x0, $left)}]
    set overlap_y [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$overlap_x <= 0 || $overlap_y <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $overlap_x * $overlap_y}]
    } else {
      set cells [expr {$cells + $overlap_x * $overlap_y}]
    }
  }
  set free [expr {($right - $left) * ($top - $bottom) - $blocked}]
  puts [format "check: %-14s density %5.1f%% (%.0f um2 of cells in %.0f um2)" $name [expr {100.0 * $cells / $free}] $cells $free]
}

# Outline and start utilization: netlist cells with their scan twins, taps and layout buffers left out
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set macro_area 0.0
set start_area 0.0
set all_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$inst getSourceType] eq "NONE"} {
    set start_area [expr {$start_area + $area}]
  }
  if {[$inst getSourceType] ne "DIST" && [[$inst getMaster] getName] ni $decap_cells} {
    set all_area [expr {$all_area + $area}]
  }
  if {[string match spare_g* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set measured_utilization [expr {$start_area / $free_area}]
puts [format "check: core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
if {abs($core_width / $core_height - $aspect_ratio) > 0.02} {
  miss "aspect ratio [format %.3f [expr {$core_width / $core_height}]] is not $aspect_ratio"
}

# Measure the starting utilization on the placed design only. Once the design is routed, repair has resized
# netlist cells, so their area no longer is the area that entered placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts [format "check: starting utilization not measured on a routed layout (netlist cells now %.0f um2, %.1f%%)" \
    $start_area [expr {100 * $measured_utilization}]]
} else {
  puts [format "check: starting utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less macros), now %.1f%%" \
    [expr {100 * $measured_utilization}] $start_area $free_area [expr {100 * $all_area / $free_area}]]
  puts [format "check: starting utilization with the spares %.1f%% (%.0f um2 of spares)" \
    [expr {100 * ($start_area + $spare_area) / $free_area}] $spare_area]
  if {abs($measured_utilization - $start_utilization) > 0.01} {
    miss "start utilization [format %.1f%% [expr {100 * $measured_utilization}]] is not [expr {100 * $start_utilization}]%"
  }
}

# Macro rows: chain 1 north upright, chain 0 south mirrored, west to east, with channels and gaps
set rows {
  north R0 {u_hist_c1_bw2.u_macro u_hist_c1_bw1.u_macro u_avg_c1.u_macro}
  south MX {u_hist_c0_bw2.u_macro u_hist_c0_bw1.u_macro u_avg_c0.u_macro}
}
if {[llength $macros] != 6} {
  miss "[llength $macros] macros, not 6"
}
set gap_boxes {}
set band_bottom $core_bottom
set band_top $core_top
foreach {edge orientation names} $rows {
  set previous_right ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "macro $name not found"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne $orientation} {
      miss "$name is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$edge eq "north"} {
      set channel [expr {$core_top - $y1}]
      set band_top [expr {min($band_top, $y0)}]
    } else {
      set channel [expr {$y0 - $core_bottom}]
      set band_bottom [expr {max($band_bottom, $y1)}]
    }
    if {$channel < $channel_height - 0.01} {
      miss "$name leaves a channel of [format %.2f $channel] um to the $edge edge"
    }
    if {$previous_right ne ""} {
      if {$x0 - $previous_right < $macro_gap - 0.01} {
        miss "$name stands [format %.2f [expr {$x0 - $previous_right}]] um from its west neighbour"
      }
      lappend gap_boxes [list $edge $previous_right $x0]
    }
    set previous_right $x1
  }
}
puts [format "check: band from %.2f to %.2f um" $band_bottom $band_top]

# Keep-outs: no cell inside a macro's halo, and soft blockages at every gap mouth
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] m0 n0 m1 n1
    if {$x1 > $m0 - $macro_halo + 0.01 && $x0 < $m1 + $macro_halo - 0.01 && $y1 > $n0 - $macro_halo + 0.01 && $y0 < $n1 + $macro_halo - 0.01} {
      miss "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft != 2 * [llength $gap_boxes]} {
  miss "$soft soft blockages, not two at each of [llength $gap_boxes] gaps"
}

# Pin sides: west and east pins within the band, north and south pins within a gap of their row
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  switch -glob -- $name {
    fe_* - core_clk - core_rst_n { set edge west }
    dm_* { set edge east }
    cfg_* - reg_clk - reg_rst_n { set edge north }
    scan_* - test_mode { set edge south }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || ![llength $pins]} {
    miss "port $name has no side or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on_edge $edge]} {
    miss "port $name is not on the $edge edge"
    continue
  }
  if {$layer ni {met2 met3 met4}} {
    miss "port $name is on $layer"
  }
  if {$edge in {west east}} {
    if {$y < $band_bottom || $y > $band_top} {
      miss "port $name at y [format %.2f $y] is outside the band"
    }
  } else {
    set inside 0
    foreach gap [lsearch -all -inline -index 0 $gap_boxes $edge] {
      if {$x > [lindex $gap 1] && $x < [lindex $gap 2]} {
        set inside 1
      }
    }
    if {!$inside} {
      miss "port $name at x [format %.2f $x] is not between two macros of the $edge row"
    }
  }
}

# Routing layers: signals on met1 to met4, met5 for the supply alone
if {$signal_layers ne "met1-met4" || [lindex [split $clock_layers -] end] ne "met4"} {
  miss "flow routes signals on $signal_layers and clocks on $clock_layers"
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
      miss "net [$net getName] is routed on met5"
      break
    }
  }
}
puts "check: signal nets with routes: $routed_nets"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set met5 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        incr met5
      }
    }
  }
  if {$met5 == 0} {
    miss "$net_name has no met5 strap"
  }
}

# Supplies: every power and ground pin of every cell and macro on VDD or VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  miss "[expr {$unconnected - 10}] more supply pins are not on their net"
}
puts "check: supply pins off their net: $unconnected"

# Proc to tell a buffer or delay cell, or an inverter; hold repair puts delay cells into the scan chains, and
# repair can split a flop's output net with a pair of inverters
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

# Proc to find the output net of a buffer or inverter, or NULL
proc buffer_output {inst} {
  foreach pin {X Y} {
    set output [$inst findITerm $pin]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  return "NULL"
}

# Proc to find the scan flops or lockup latches that a net feeds through buffers and inverters, by their scan or
# data pin, each with the number of inverters on the way
proc next_in_chain {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
      lappend found [list $inst $inversions]
    } elseif {$pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
      set output [buffer_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[next_in_chain $output [expr {$inversions + [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

# Proc to give the number of inverters between a net and a port through buffers and inverters, or -1
proc reaches_port {net name {inversions 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return $inversions
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
      set output [buffer_output $inst]
      if {$output ne "NULL"} {
        set found [reaches_port $output $name [expr {$inversions + [is_inverter $inst]}]]
        if {$found >= 0} {
          return $found
        }
      }
    }
  }
  return -1
}

# Scan chains: trace each from scan_in to scan_out, in one clock domain but for a reg_clk tail behind a lockup latch
source flow/scan.tcl
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set traced 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set latches 0
  set inversions 0
  while {$net ne "NULL"} {
    set next [next_in_chain $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after [llength $domains] elements"
      break
    }
    lassign [lindex $next 0] inst hop_inversions
    incr inversions $hop_inversions
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set domain [scan_clock_source [$inst findITerm CLK]]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      set last $inst
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      break
    }
  }
  set tail [expr {$last eq "" ? -1 : [reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]}]
  if {$tail < 0} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[scan_is_synchronizer_stage $last]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  } elseif {($inversions + $tail) % 2} {
    miss "chain $chain inverts the shifted data"
  }
  if {$domains ni {core_clk reg_clk {core_clk reg_clk}} || ([llength $domains] == 2) != ($latches == 1)} {
    miss "chain $chain runs through $domains with $latches lockup latches"
  }
  lappend lengths $length
  incr traced $length
}
puts "check: scan chains of $lengths, $traced of $scan_flops scan flops"
if {[llength $lengths] != 8 || [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  miss "chains are not 8 within 10%"
}
if {$traced != $scan_flops} {
  miss "[expr {$scan_flops - $traced}] scan flops are on no chain"
}

# Spare groups: each complete, its free cells tied low with open outputs, and one within reach of every row point
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  miss "no spare groups"
}
# Proc to give a mix as the count of each master, the tie cell included
proc spare_counts {mix} {
  set counts [dict create $::tie_cell 1]
  foreach {cell count} $mix {
    dict incr counts sky130_fd_sc_hd__$cell $count
  }
  return $counts
}
set common_counts [spare_counts $spare_mix]
set control_counts [spare_counts $spare_control_mix]
set used 0
set centres {}
set control_centres {}
dict for {group members} $groups {
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    if {[string match *_tie [$inst getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_tie_low")} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set tied 0
      }
    }
    if {!$tied} {
      incr used
    }
  }
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  lappend centres {*}$centre
  if {[lsort -stride 2 $counts] eq [lsort -stride 2 $control_counts]} {
    lappend control_centres {*}$centre
  } elseif {[lsort -stride 2 $counts] ne [lsort -stride 2 $common_counts]} {
    set held {}
    dict for {master count} [lsort -stride 2 $counts] {
      lappend held "$count [string map {sky130_fd_sc_hd__ {}} $master]"
    }
    miss "spare group $group holds neither the common nor the control mix: [join $held {, }]"
  }
}
set farthest 0.0
set farthest_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {round([$box yMin] / ($row_height * $dbu)) % 4} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 5.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
    set nearest 1e9
    foreach {centre_x centre_y} $centres {
      set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "(%.0f, %.0f)" $x $y]
    }
  }
}
puts [format "check: %d spare groups, %d cells in use, farthest row point %s %.1f um from a group" [dict size $groups] \
  $used $farthest_point $farthest]
# Legalisation moves a group's cells by up to about 10 um from its site, so a group's centre may lie that much further
if {$farthest > $spare_cover_radius + 10.0} {
  miss [format "row point %s is %.1f um from the nearest spare group" $farthest_point $farthest]
}

# Control groups: one within reach of every register of the control logic
set control_far 0.0
set control_far_name ""
set control_registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [lsearch -exact $spare_control_modules [lindex [split [$inst getName] .] 0]] < 0} {
    continue
  }
  incr control_registers
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set nearest 1e9
  foreach {centre_x centre_y} $control_centres {
    set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2.0 - $centre_x, ($y0 + $y1) / 2.0 - $centre_y))}]
  }
  if {$nearest > $control_far} {
    set control_far $nearest
    set control_far_name [$inst getName]
  }
}
puts [format "check: %d control spare groups, %d registers of the control logic, farthest %s %.1f um from one" \
  [expr {[llength $control_centres] / 2}] $control_registers $control_far_name $control_far]
if {!$control_registers} {
  miss "no registers of $spare_control_modules"
} elseif {![llength $control_centres]} {
  miss "no spare group holds the control mix"
} elseif {$control_far > $spare_control_radius + 10.0} {
  miss [format "control register %s is %.1f um from the nearest control spare group" $control_far_name $control_far]
}

# Report density in the band, the channels and the gaps
cell_density band [list $core_left $band_bottom $core_right $band_top]
foreach {edge orientation names} $rows {
  set bottom [expr {$edge eq "north" ? $core_top - $channel_height : $core_bottom}]
  cell_density "$edge channel" [list $core_left $bottom $core_right [expr {$bottom + $channel_height}]]
}
foreach gap $gap_boxes {
  lassign $gap edge left right
  set low [expr {$edge eq "north" ? $band_top : $core_bottom + $channel_height}]
  set high [expr {$edge eq "north" ? $core_top - $channel_height : $band_bottom}]
  cell_density "$edge gap [format %.0f $left]" [list $left $low $right $high]
}

if {$misses} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
