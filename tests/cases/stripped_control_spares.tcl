# Placed design with the strong buffer taken out of every control spare group

source flow/setup.tcl
read_db $build/place.odb

# Remove each group's buf_8, which only the control mix holds; the flow marks the spares dont-touch
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_buf_8_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $build/stripped_control_spares.odb
puts "stripped_control_spares: $removed spare buffers removed"
