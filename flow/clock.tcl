# Clock tree

source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set sinks [clock_sinks_by_gate]

# Proc to give an instance's location in microns
proc location_of {name} {
  global block dbu
  lassign [[$block findInst $name] getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Find the gate cluster's centre
set gate_x 0.0
set gate_y 0.0
foreach region {search cfo xcorr avg} {
  lassign [location_of u_gate_$region.u_cell] x y
  set gate_x [expr {$gate_x + $x / 4.0}]
  set gate_y [expr {$gate_y + $y / 4.0}]
}

# Start the root tree with a buffer beside the cluster
set root_start [insert_buffer -buffer_cell $clock_start_buffer -load_pins [get_pins [dict get $sinks root]] \
  -location [list [expr {$gate_x + 2 * $gate_cluster_pitch}] $gate_y] -buffer_name clock_start_root \
  -net_name clock_root]
set tree_nets [list [get_full_name [get_nets -of_objects [get_pins [get_full_name $root_start]/X]]]]
set kept [list $root_start]
set feed_nets {}

# Move each local gate to the middle of the pins it clocks, so that its own tree stays short
set gates_by_region {}
foreach name [local_clock_gates] {
  set inst [$block findInst $name]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    puts "clock: local gate $name clocks no pin"
    exit 1
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  dict lappend gates_by_region [lindex [clock_trace [$inst findITerm CLK]] 0] $name
}
puts "clock: [llength [local_clock_gates]] local gates, [join [lmap {region names} $gates_by_region { string cat "$region [llength $names]" }] {, }]"
detailed_placement

# Clock the root's local gates from their own start, which is not padded, so that the trees below them can be
set trunk_loads [list [get_full_name $root_start]/A]
if {[dict exists $gates_by_region root]} {
  set names [dict get $gates_by_region root]
  set start [insert_buffer -buffer_cell $clock_start_buffer -load_pins [get_pins [lmap name $names { string cat $name/CLK }]] \
    -location [list [expr {$gate_x + 2 * $gate_cluster_pitch}] [expr {$gate_y - 2 * $row_height}]] \
    -buffer_name clock_start_root_gates -net_name clock_root_gates]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $start]/X]]]
  lappend kept $start
  lappend trunk_loads [get_full_name $start]/A
  puts "clock: tree root_gates starts at [get_full_name $start] with [llength $names] local gates"
}

# Drive the four gates and the root tree from one trunk buffer in the cluster's middle
foreach region {search cfo xcorr avg} {
  lappend trunk_loads u_gate_$region.u_cell/CLK
}
set trunk [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $trunk_loads] \
  -location [list $gate_x [expr {$gate_y + 2 * $row_height}]] -buffer_name clock_trunk -net_name clock_trunk]
lappend kept $trunk

# Split line: the centre of the middle macro column
lassign [location_of u_hist_c1_bw1.u_macro] column_x
set split_x [expr {$column_x + [[[$block findInst u_hist_c1_bw1.u_macro] getMaster] getWidth] / 2.0 / $dbu}]

# Start each region's trees with buffers beside its gate: one tree, or a near and a far tree where enough
# registers lie on both sides of the split line
foreach region {search cfo xcorr avg} {
  set near {}
  set far {}
  foreach name [dict get $sinks $region] {
    lassign [location_of [file dirname $name]] x
    if {$x < $split_x} {
      lappend near $name
    } else {
      lappend far $name
    }
  }
  if {[llength $near] < $clock_split_least || [llength $far] < $clock_split_least} {
    set parts [list $region [concat $near $far]]
  } else {
    set parts [list ${region}_near $near ${region}_far $far]
  }

  # Split a tree of more sinks than a tree can take in its levels into parts from south to north, each with its
  # own start. The correlator's far tree of 3,592 sinks ended 0.13 ns over the insertion ceiling in one piece, and
  # 0.17 ns over in two.
  set split_parts {}
  foreach {part names} $parts {
    set count [expr {int(ceil([llength $names] / double($clock_tree_most)))}]
    if {$count <= 1} {
      lappend split_parts $part $names
      continue
    }
    set by_y [lsort -real -index 1 [lmap name $names { list $name [lindex [location_of [file dirname $name]] 1] }]]
    set size [expr {int(ceil([llength $by_y] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
      set slice [lrange $by_y [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      lappend split_parts ${part}_[expr {$index + 1}] [lmap item $slice { lindex $item 0 }]
    }
  }
  set parts $split_parts
  lassign [location_of u_gate_$region.u_cell] x y
  set offset 0
  foreach {part names} $parts {
    set start [insert_buffer -buffer_cell $clock_start_buffer -load_pins [get_pins $names] \
      -location [list [expr {$x + $offset}] [expr {$y + ($offset ? 1 : -1) * $row_height}]] \
      -buffer_name clock_start_$part -net_name clock_$part]
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $start]/X]]]
    lappend kept $start
    puts "clock: tree $part starts at [get_full_name $start] with [llength $names] sinks"
    incr offset 6
  }

  # Group the region's local gates by place, a few to a group, and feed each group from one driver at its middle,
  # which a spoke buffer beside the regional gate reaches over one wire on the trunk's rule. A tree to all of
  # them would be balanced to the farthest, beside the SRAMs at the die's ends, and make the gates nearer the
  # middle, which carry the largest trees, as late; a feed of its own to each gate doubles the long wires.
  if {[dict exists $gates_by_region $region]} {
    set names [dict get $gates_by_region $region]
    set count [expr {int(ceil([llength $names] / double($clock_feed_group)))}]

    # Seed the groups with gates spread along x, then settle each gate in the group with the nearest middle
    set by_x [lsort -real -index 1 [lmap name $names { concat [list $name] [location_of $name] }]]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [lrange [lindex $by_x [expr {int(($index + 0.5) * [llength $by_x] / $count)}]] 1 2]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set members [lrepeat $count {}]
      foreach item $by_x {
        lassign $item name gate_x gate_y
        set best 0
        set best_distance Inf
        for {set index 0} {$index < $count} {incr index} {
          lassign [lindex $centres $index] centre_x centre_y
          set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $item]]
      }
      for {set index 0} {$index < $count} {incr index} {
        set group [lindex $members $index]
        if {[llength $group]} {
          lset centres $index [list [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}] \
            [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]]
        }
      }
    }

    # Drive each group from its middle, and each middle from a spoke beside the regional gate
    set spoke_index 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {![llength $group]} {
        continue
      }
      lassign [lindex $centres $index] centre_x centre_y
      set driver [insert_buffer -buffer_cell $clock_feed_buffer \
        -load_pins [get_pins [lmap item $group { string cat [lindex $item 0] /CLK }]] \
        -location [list $centre_x $centre_y] -buffer_name clock_feed_${region}_$index -net_name clock_feed_${region}_$index]
      set spoke [insert_buffer -buffer_cell $clock_feed_buffer -load_pins [get_pins [get_full_name $driver]/A] \
        -location [list [expr {$x + $offset + 6 * ($spoke_index % 4)}] [expr {$y - (3 + $spoke_index / 4) * $row_height}]] \
        -buffer_name clock_spoke_${region}_$index -net_name clock_spoke_${region}_$index]
      lappend kept $driver $spoke
      lappend feed_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $spoke]/X]]]
      puts [format "clock: %d local gates of %s fed from (%.0f, %.0f)" [llength $group] $region $centre_x $centre_y]
      incr spoke_index
    }
  }
}

# Build a tree on each local gate's output. A gate that clocks a single macro pin gets a start buffer instead,
# since the tree builder leaves so small a clock unbuffered. Trees below local gates are padded ahead of the
# gate, the others ahead of their start.
foreach name [local_clock_gates] {
  set pins [dict get $sinks $name]
  if {[llength $pins] > 1} {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $name/GCLK]]]
    puts "clock: tree [clock_label $name] starts at $name with [llength $pins] sinks"
    continue
  }
  lassign [location_of $name] x y
  set start [insert_buffer -buffer_cell $clock_start_buffer -load_pins [get_pins $pins] \
    -location [list $x [expr {$y + $row_height}]] -buffer_name clock_start_[clock_label $name] \
    -net_name clock_[clock_label $name]]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $start]/X]]]
  lappend kept $start
  puts "clock: tree [clock_label $name] starts at [get_full_name $start] with [llength $pins] sinks"
}

# Start the reg_clk tree with a buffer beside its pin, so that it is padded like the others
set reg_sinks [get_pins [dict get $sinks reg_clk]]
set reg_start [insert_buffer -buffer_cell $clock_start_buffer -load_pins $reg_sinks -buffer_name clock_start_reg_clk \
  -net_name clock_reg_clk]
lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $reg_start]/X]]]
lappend kept $reg_start
set_dont_touch $kept

# Route the trunk, the gate outputs and the local gates' feeds with double width and spacing
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
foreach pin [concat [list [get_full_name $trunk]/A [get_full_name $trunk]/X] \
    [lmap region {search cfo xcorr avg} { string cat u_gate_$region.u_cell/GCLK }]] {
  assign_ndr -ndr $clock_trunk_rule -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
foreach net $feed_nets {
  assign_ndr -ndr $clock_trunk_rule -net $net
}

# Take each scan lockup latch off its clock while the trees are built, and hang it afterwards on the leaf of the
# flop beside it, the chain's last core flop, whose clock it shares. A latch among a local gate's flops made the
# tree builder give that tree alone two or three more levels, about 0.4 ns, and the tree then ended late.
set lockup_flops {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set gate_pin [$inst findITerm GATE_N]
  lassign [$inst getLocation] latch_x latch_y
  set beside ""
  set nearest 0
  foreach iterm [[$gate_pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
    if {$beside eq "" || $distance < $nearest} {
      set beside [$iterm getInst]
      set nearest $distance
    }
  }
  if {$beside eq ""} {
    puts "clock: no flop shares the clock of [$inst getName]"
    exit 1
  }
  $gate_pin disconnect
  lappend lockup_flops $inst $beside
}

# Build one tree below each start; the trunk stays as placed
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_tree_skew -sink_clustering_size $clock_cluster_size

foreach {latch flop} $lockup_flops {
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  puts "clock: [$latch getName] hung on the leaf of [$flop getName]"
}

set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement
report_regions built

# Pad every tree to the common target
pad_clock_tree
detailed_placement
estimate_parasitics -placement
report_regions padded

# Give a local gate whose tree still ends above the target, with no pad left to take off, a spoke of its own
# beside the regional gate, which saves its group driver's delay. All are found before any is changed.
set by_gate [clock_sinks_by_gate]
set late {}
foreach name [local_clock_gates] {
  set region [lindex [clock_trace [[$block findInst $name] findITerm CLK]] 0]
  if {$region eq "root" || [pad_ahead_of $name/CLK] ne ""} {
    continue
  }
  set mean [clock_mean_arrival [spread_sample [dict get $by_gate $name] 24] $slow_corner]
  if {$mean > $clock_latency_target + $clock_latency_tolerance} {
    dict set late $name [list $region $mean]
  }
}
set index 0
dict for {name item} $late {
  lassign $item region mean
  lassign [location_of u_gate_$region.u_cell] x y
  unset_dont_touch [get_cells $name]
  set spoke [insert_buffer -buffer_cell $clock_feed_buffer -load_pins [get_pins $name/CLK] \
    -location [list [expr {$x + 6 * $index}] [expr {$y + (3 + $index) * $row_height}]] \
    -buffer_name clock_spoke_[clock_label $name] -net_name clock_spoke_[clock_label $name]]
  set input [[$block findInst [get_full_name $spoke]] findITerm A]
  $input disconnect
  $input connect [[[$block findInst u_gate_$region.u_cell] findITerm GCLK] getNet]
  set_dont_touch [list $spoke [get_cells $name]]
  set spoke_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $spoke]/X]]]
  assign_ndr -ndr $clock_trunk_rule -net $spoke_net
  puts [format "clock: %s ends at %.3f ns unpadded, given a spoke of its own" [clock_label $name] $mean]

  # Repeat a spoke that crosses most of the band halfway: a gate 2 mm east took 1.03 ns from one spoke buffer.
  # A repeated spoke of about 1 mm was the latest tree of its layout, so shorter ones stay whole.
  lassign [location_of $name] local_x local_y
  set spoke_x [expr {$x + 6 * $index}]
  set spoke_y [expr {$y + (3 + $index) * $row_height}]
  if {abs($local_x - $spoke_x) + abs($local_y - $spoke_y) > $clock_spoke_reach} {
    unset_dont_touch [list $spoke]
    set repeater [insert_buffer -buffer_cell $clock_feed_buffer -net $spoke_net \
      -location [list [expr {($local_x + $spoke_x) / 2.0}] [expr {($local_y + $spoke_y) / 2.0}]] \
      -buffer_name clock_spoke_[clock_label $name]_repeat -net_name clock_spoke_[clock_label $name]_far]
    set_dont_touch [list $spoke $repeater]
    assign_ndr -ndr $clock_trunk_rule -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $repeater]/X]]]
    puts [format "clock: spoke of %s repeated halfway, %.0f um" [clock_label $name] \
      [expr {abs($local_x - $spoke_x) + abs($local_y - $spoke_y)}]]
  }
  incr index
}

# Drive the loads of a regional gate with many from a clock buffer beside it. The correlator's gate drove five
# tree starts and six spokes and took 0.73 ns, against 0.31 ns with three loads in release 1.2.
set driven 0
foreach region {search cfo xcorr avg} {
  set gate_output [[[$block findInst u_gate_$region.u_cell] findITerm GCLK] getNet]
  set loads [expr {[llength [$gate_output getITerms]] - 1}]
  if {$loads <= $clock_gate_loads_most} {
    continue
  }
  lassign [location_of u_gate_$region.u_cell] x y
  set drive [insert_buffer -buffer_cell $clock_feed_buffer -net [$gate_output getName] \
    -location [list [expr {$x + 3 * $gate_cluster_pitch}] $y] -buffer_name clock_drive_$region \
    -net_name clock_drive_$region]
  set_dont_touch [list $drive]
  assign_ndr -ndr $clock_trunk_rule -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $drive]/X]]]
  puts "clock: u_gate_$region drives $loads loads through [get_full_name $drive]"
  incr driven
}
if {[dict size $late] || $driven} {
  estimate_clock_parasitics
  pad_clock_tree
  detailed_placement
  estimate_parasitics -placement
  report_regions respoked
}

# Keep the trees from timing repair, which otherwise resizes their cells and made the root tree about 90 ps
# later
set_dont_touch [get_cells {clkbuf_* clock_*}]
foreach region {search cfo xcorr avg} {
  puts [format "clock: trunk to u_gate_%s %.3f ns" $region \
    [clock_mean_arrival [list u_gate_$region.u_cell/CLK] $slow_corner]]
}

# Source the constraints again, since the port budgets count from the padded mean arrival, then repair
# against the built tree at both corners and legalize. Setup is repaired with scan_en low, as in the functional
# mode, because the scan enable paths are timed in shift.
read_functional_constraints
estimate_parasitics -placement
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Bring every tree back to the target, since repair sizes the registers and moves the trees, then repair hold
# again around the changed pads
estimate_parasitics -placement
pad_clock_tree
detailed_placement
estimate_parasitics -placement
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report setup in the functional mode and hold with the shift paths
estimate_parasitics -placement
report_regions repaired
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build/cts_paths.rpt
free_scan_enable
report_worst_slack -min -digits 3

# Repair hold in shift too, where one clock drives both pins and the reset pins pass their synchronizers, so
# that what is routed has it. Reading the shift mode drops the functional constraints, so this comes last.
read_sdc -mode shift constraints/shift.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
write_stage cts
