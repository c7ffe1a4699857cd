# Placed design whose netlist has grown by 2% of the core less macros

source flow/setup.tcl
read_db $build/place.odb

# Add unplaced buffers on the supplies until the added area reaches 2% of the core less macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set core [$block getCoreArea]
set free_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
set count [expr {int(ceil(0.02 * $free_area / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master grown_$index]
  foreach {pin net} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}
write_db $build/grown_netlist.odb
puts [format "grown_netlist: %d buffers, %.0f um2 added" $count [expr {$count * $cell_area}]]
