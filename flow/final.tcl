# Final layout

source flow/setup.tcl
read_stage route
set block [ord::get_db_block]

# Fill the rows and join every new cell's supply pins
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count what the router's checker finds on the filled layout
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $build/final_drc.rpt
set violations 0
if {[file exists $build/final_drc.rpt]} {
  set handle [open $build/final_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "final: $violations router violations"
check_antennas -verbose

# Report timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build/final_paths.rpt
free_scan_enable
report_worst_slack -min -digits 3
report_design_area

write_stage final
if {$violations} {
  exit 1
}
