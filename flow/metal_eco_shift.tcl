# Shift-mode timing of a metal-only ECO's start or result

source flow/setup.tcl
set label $::env(ECO_CHECK_LABEL)
read_db $::env(ECO_CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl

# Extract with the same rules as the ECO's functional timing
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set handle [open $build/metal_eco_shift_$label.txt w]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $handle [format "shift  %-5s %-14s setup %9.3f hold %9.3f" $label $corner $setup $hold]
}
close $handle
puts "metal eco: shift-mode timing of $label written"
