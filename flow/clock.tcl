# Clock tree

source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Build the trees: the trunk from core_clk to the gate cluster and the root registers, one tree below each
# regional gate, and the reg_clk tree on the north side
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_tree_skew
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement

report_regions built

# Pad every region to the common target
pad_clock_tree

detailed_placement
estimate_parasitics -placement
report_regions padded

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
check_placement -verbose

# Report setup in the functional mode and hold with the shift paths
estimate_parasitics -placement
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build/cts_paths.rpt
free_scan_enable
report_worst_slack -min -digits 3
write_stage cts
