# Placement

source flow/setup.tcl
source flow/scan.tcl
read_stage floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Stand the four regional gates in a cluster beside the core_clk pin, so that the trunk to them is short
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set cluster_x [expr {[$core xMin] / double($dbu) + $gate_cluster_offset}]
# Proc to find the row that holds a point, so that a fixed cell takes its orientation
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}
set index 0
foreach region {search cfo xcorr avg} {
  set gate [$block findInst u_gate_$region.u_cell]
  set x [expr {round(($cluster_x + ($index % 2) * $gate_cluster_pitch) / $site_width) * $site_width * $dbu}]
  set y [expr {($pin_y + ($index / 2 - 1) * $row_height) * $dbu}]
  set row [row_at $x $y]
  if {$row eq ""} {
    puts "place: no row for u_gate_$region.u_cell"
    exit 1
  }
  $gate setOrient [$row getOrient]
  set y [[$row getBBox] yMin]
  set width [[$gate getMaster] getWidth]

  # Step east past any tap in the way
  set step [expr {round($site_width * $dbu)}]
  set x [expr {int($x)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $gate || ![$other isFixed]} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {[$box xMax] + (([$box xMax] - [[$row getBBox] xMin]) % $step ? $step - ([$box xMax] - [[$row getBBox] xMin]) % $step : 0)}]
        set moved 1
      }
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr index
}
puts "place: regional gates fixed beside the core_clk pin at y [format %.1f $pin_y]"

# Keep the registers that form the regional gates' enables, and the core reset's, in a region just east of the
# gate cluster, so that the enables and the root clock tree stay short. The state machine's packet registers are
# left free: held in the region with them, their fan-out east overflowed the routing beside it. The region is
# sized for the registers at a low density, so that their next-state logic fits beside them, and other cells may
# share it.
set fsm_registers {}
set fsm_area 0.0
set enable_registers {}
foreach region {search cfo xcorr avg} {
  lappend enable_registers {*}[registers_before [[[$block findInst u_gate_$region.u_cell] findITerm GATE] getNet] 6]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([regexp {^u_core_reset\.} $name] || ([regexp {^u_sync_fsm\.} $name] && $name in $enable_registers)) &&
      [$inst findITerm CLK] ne "NULL"} {
    lappend fsm_registers $inst
    set master [$inst getMaster]
    set fsm_area [expr {$fsm_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $fsm_registers]} {
  puts "place: no state machine registers found"
  exit 1
}
set fsm_side [expr {sqrt($fsm_area / $fsm_region_density)}]
set fsm_left [expr {$cluster_x + $gate_cluster_pitch + $fsm_region_offset}]
set fsm_bottom [expr {$pin_y - $fsm_side / 2.0}]
set fsm_region [odb::dbRegion_create $block fsm_region]
$fsm_region setRegionType INCLUSIVE
odb::dbBox_create $fsm_region [expr {round($fsm_left * $dbu)}] [expr {round($fsm_bottom * $dbu)}] \
  [expr {round(($fsm_left + $fsm_side) * $dbu)}] [expr {round(($fsm_bottom + $fsm_side) * $dbu)}]
set fsm_group [odb::dbGroup_create $fsm_region fsm_group]
foreach inst $fsm_registers {
  $fsm_group addInst $inst
}
puts [format "place: %d state machine registers in a %.0f um region at x %.0f, y %.0f" [llength $fsm_registers] \
  $fsm_side $fsm_left $fsm_bottom]

# Place once to learn where the scan flops sit, then stitch the chains by location
global_placement -density $place_density -skip_io
scan_stitch_chains

# Join the lock-up latches, which stitching adds, to the supplies
global_connect

# Buffer the ports, then place again for timing with the chains in
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -incremental -skip_io
estimate_parasitics -placement

# Repair slew, load and fanout, scan_en's tree among them, then legalize
repair_design
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Add the spare groups once the ties are spread, so that they keep their own tie cells
source flow/spares.tcl
detailed_placement
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

write_stage place
