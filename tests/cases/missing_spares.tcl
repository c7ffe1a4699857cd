# Placed design with the spare groups of the west end taken out

source flow/setup.tcl
read_db $build/place.odb

# Remove every spare cell within 400 um of the core's west edge; the flow marks the spares dont-touch, so the case
# lifts that first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[[$block getCoreArea] xMin] + 400 * $dbu}]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getBBox] xMax] < $limit} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $build/missing_spares.odb
puts "missing_spares: $removed spare cells removed"
