# Routing

source flow/setup.tcl
read_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Cut global routing capacity here, where the placer never reads it. The lower layers lose most, since pin
# access and the met1 rails take their tracks.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally; the router stops with an error if overflow remains
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
free_scan_enable
report_worst_slack -min -digits 3

# Repair slew, load and timing at both corners and route the edits. The trees keep the pads of the clock
# stage: on the global routes the clock latencies read 0.2 to 0.3 ns later than on the extracted routes, so
# padding here would take off pads that the routed design needs.
report_regions global
global_route -start_incremental
hold_clock_spokes 1
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_clock_spokes 0
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, with a margin below the allowed ratios
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose

# Put decap cells into the free sites before the router sees the rows
place_decaps

# Route in detail on met1 to met4 and count what the router leaves
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/route_drc.rpt
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set handle [open $build/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "route: $violations router violations"
check_antennas -verbose

# Report timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build/route_paths.rpt
free_scan_enable
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
report_design_area

write_stage route

# Report hold in shift on the same routes; reading the shift mode drops the functional constraints
read_sdc -mode shift constraints/shift.sdc
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "route: hold in shift"
report_worst_slack -min -digits 3
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 3 -format end -digits 3
