# Clock tree

source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set sinks [clock_sinks_by_region]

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

# Drive the four gates and the root tree from one trunk buffer in the cluster's middle
set trunk_loads [list [get_full_name $root_start]/A]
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
}

# Start the reg_clk tree with a buffer beside its pin, so that it is padded like the others
set reg_sinks [get_pins [dict get $sinks reg_clk]]
set reg_start [insert_buffer -buffer_cell $clock_start_buffer -load_pins $reg_sinks -buffer_name clock_start_reg_clk \
  -net_name clock_reg_clk]
lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $reg_start]/X]]]
lappend kept $reg_start
set_dont_touch $kept

# Route the trunk, the gate outputs and the tree starts with double width and spacing
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
foreach pin [concat [list [get_full_name $trunk]/A [get_full_name $trunk]/X] \
    [lmap region {search cfo xcorr avg} { string cat u_gate_$region.u_cell/GCLK }]] {
  assign_ndr -ndr $clock_trunk_rule -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# Build one tree below each start; the trunk stays as placed
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_tree_skew -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement
report_regions built

# Pad every tree to the common target
pad_clock_tree
detailed_placement
estimate_parasitics -placement
report_regions padded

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
