# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sample every fourth row every 10 um
set points_file $build/spare_points.txt
set handle [open $points_file w]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {round([$box yMin] / ($row_height * $dbu)) % 4} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 5.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
    puts $handle [format "%.3f %.3f" $x $y]
  }
}
close $handle

# Proc to give the centre of a list of instances, in um
proc spare_centroid {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

# Hold a group beside the register port's reg_clk logic and beside the west and east port registers
set register_port {}
foreach inst [$block getInsts] {
  if {[string match u_cfg_port.* [$inst getName]] && [is_register $inst]} {
    lappend register_port [$inst getName]
  }
}
set east_port {}
foreach bterm [$block getBTerms] {
  if {![string match dm_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend east_port {*}[registers_after [$bterm getNet] 6]
  } else {
    lappend east_port {*}[registers_before [$bterm getNet] 6]
  }
}
set forced_file $build/spare_forced.txt
set handle [open $forced_file w]
foreach {reason names} [list register_port $register_port west_port [west_port_registers] east_port [lsort -unique $east_port]] {
  if {![llength $names]} {
    puts "spares: no registers found for $reason"
    exit 1
  }
  puts $handle "[spare_centroid $names] $reason"
}
close $handle

# List the control logic's registers, which the control groups must reach
set control_file $build/spare_control.txt
set handle [open $control_file w]
set control_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_register $inst] && [lsearch -exact $spare_control_modules [lindex [split $name .] 0]] >= 0} {
    set box [$inst getBBox]
    puts $handle [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr control_count
  }
}
close $handle
if {!$control_count} {
  puts "spares: no registers of $spare_control_modules"
  exit 1
}
puts "spares: $control_count registers of the control logic"

# Pick the group sites and the mix of each
set sites_file $build/spare_sites.txt
if {[catch {exec python3 flow/spare_cover.py $points_file $forced_file $control_file $spare_cover_radius \
    $spare_control_radius $sites_file} result]} {
  puts $result
  puts "spares: no group sites"
  exit 1
}
puts $result

# Create each group on three rows, tie every input low and leave every output open
set tie_master [[ord::get_db] findMaster $tie_cell]
set group 0
set spare_area 0.0
set spare_cells 0
set mix_groups {}
set handle [open $sites_file]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line site_x site_y reason mix_name
  set mix [expr {$mix_name eq "control" ? $spare_control_mix : $spare_mix}]
  dict incr mix_groups $mix_name
  set group_width 0.0
  foreach {cell count} $mix {
    set group_width [expr {$group_width + $count * [[[ord::get_db] findMaster sky130_fd_sc_hd__$cell] getWidth] / double($dbu)}]
  }
  set label [format "spare_g%03d" $group]
  set x [expr {$site_x - $group_width / 6.0}]
  set y [expr {floor($site_y / $row_height) * $row_height}]
  set tie [odb::dbInst_create $block $tie_master ${label}_tie]
  set tie_net [odb::dbNet_create $block ${label}_tie_low]
  [$tie findITerm LO] connect $tie_net
  set members [list $tie]
  foreach {cell count} $mix {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${label}_${cell}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set ends [list $x $x $x]
  foreach inst $members {
    set master [$inst getMaster]
    set line [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
    set cell_x [lindex $ends $line]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round(($y + ($line - 1) * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType USER
    lset ends $line [expr {$cell_x + [$master getWidth] / double($dbu)}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_cells
  }
  incr group
}
close $handle
global_connect

# Keep repair off the spare gates; the spare flops stay free, since the tree builder stops on a fixed flop
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![is_register $inst]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts [format "spares: %d groups (%d of the common mix, %d of the control mix), %d cells, %.0f um2" $group \
  [dict get $mix_groups common] [dict get $mix_groups control] $spare_cells $spare_area]
