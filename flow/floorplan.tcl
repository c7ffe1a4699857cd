# Floorplan

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(SYNTH_DIR)/synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Proc to snap a length in microns up to a step
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Measure the cells as they enter placement, with each flop as its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Find the macro rows by name: chain 1 along the north edge, chain 0 along the south edge, each west to east
set rows {
  north {u_hist_c1_bw2.u_macro u_hist_c1_bw1.u_macro u_avg_c1.u_macro}
  south {u_hist_c0_bw2.u_macro u_hist_c0_bw1.u_macro u_avg_c0.u_macro}
}
set macro_area 0.0
set row_width 0.0
set macro_height 0.0
foreach {edge names} $rows {
  set width 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      puts "floorplan: macro $name not found"
      exit 1
    }
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set width [expr {$width + $macro_width}]
    set macro_area [expr {$macro_area + $macro_width * $height}]
    set macro_height [expr {max($macro_height, $height)}]
  }
  set row_width [expr {max($row_width, $width)}]
}
if {[llength $macros] != 6} {
  puts "floorplan: expected 6 macros, found [llength $macros]"
  exit 1
}

# Report the outline that the netlist's cells would give at the starting utilization and aspect ratio, on the
# site and row grid; the fixed outline below is set from this line at RTL freeze
set derived_core_area [expr {$cell_area / $start_utilization + $macro_area}]
set derived_height [snap_up [expr {sqrt($derived_core_area / $aspect_ratio)}] $row_height]
set derived_width [snap_up [expr {$derived_core_area / $derived_height}] $site_width]
puts [format "floorplan: %.0f%% at %.1f:1 gives a core of %.2f x %.2f um" [expr {100 * $start_utilization}] \
  $aspect_ratio $derived_width $derived_height]

# Fixed outline, frozen with the RTL of release 2.0 at 45% starting utilization and 1.6:1. The core stands on the
# site and row grid, 10.12 um in from the west and east die edges and 10.88 um from the south and north edges.
set die_width 2127.96
set die_height 1343.68
set core_left 10.12
set core_bottom 10.88
set core_width 2107.72
set core_height 1321.92

# Hold the outline to the grid, the die and the macro rows
foreach {name value step} [list core_left $core_left $site_width core_width $core_width $site_width \
  core_bottom $core_bottom $row_height core_height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    puts "floorplan: $name $value um is off the $step um grid"
    exit 1
  }
}
if {$core_left + $core_width > $die_width || $core_bottom + $core_height > $die_height} {
  puts "floorplan: core does not fit the die"
  exit 1
}
set least_width [expr {$row_width + 2 * $macro_gap + 2 * $macro_end_space}]
if {$core_width < $least_width} {
  puts [format "floorplan: core %.2f um wide, the macro rows need %.2f um" $core_width $least_width]
  exit 1
}
set band_height [expr {$core_height - 2 * ($macro_height + $channel_height)}]
if {$band_height <= 0} {
  puts [format "floorplan: core %.2f um tall leaves no band between the macro rows" $core_height]
  exit 1
}

# Report the starting utilization that the outline gives
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, band %.1f um" \
  $cell_area $macro_area $core_width $core_height $band_height]
puts [format "floorplan: starting utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less macros)" \
  [expr {100 * $utilization}] $cell_area $free_area]

# Lay out the die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Proc to list the heights, within a placed macro, at which its met4 supply pins end
proc supply_pin_ends {master orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[$master getHeight] / double($dbu)}]
  set ends {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        foreach y [list [$box yMin] [$box yMax]] {
          set y [expr {$y / double($dbu)}]
          lappend ends [expr {$orientation eq "MX" ? $height - $y : $y}]
        }
      }
    }
  }
  return $ends
}

# Proc to tell whether every supply pin end of a macro with this top edge stays clear of the met5 straps,
# which stand every half pitch from the core's bottom edge; a strap that covers a pin's end gets no via
proc straps_clear {top master orientation} {
  global core_bottom met5_offset met5_pitch met5_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {$top - [$master getHeight] / double($dbu)}]
  set step [expr {$met5_pitch / 2.0}]
  foreach end [supply_pin_ends $master $orientation] {
    set y [expr {$bottom + $end - $core_bottom - $met5_offset}]
    set distance [expr {abs($y - round($y / $step) * $step)}]
    if {$distance < $met5_width / 2.0 + 1.0} {
      return 0
    }
  }
  return 1
}

# Share the spare width between the two gaps, which hold port 1 logic, and the row ends
set gap [expr {max($macro_gap, ($core_width - $row_width) / 4.0)}]
set end_space [expr {($core_width - $row_width - 2 * $gap) / 2.0}]

# Place each row; port 0 is on the macro's south edge, so the north row stands upright and the south row is
# mirrored to face the band. Each channel is at least 40 um, and each macro is moved away from the core edge
# until no met5 strap covers the end of one of its supply pins.
set gap_boxes {}
foreach {edge names} $rows {
  set x [snap_up [expr {$core_left + $end_space}] $site_width]
  set previous_right ""
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$edge eq "north"} {
      set orientation R0
      set top_edge [expr {$core_top - $channel_height}]
      set direction -1
    } else {
      set orientation MX
      set top_edge [expr {$core_bottom + $channel_height + $height}]
      set direction 1
    }
    for {set tries 0} {![straps_clear $top_edge $master $orientation]} {incr tries} {
      set top_edge [expr {$top_edge + $direction * 0.1}]
      if {$tries > 200} {
        puts "floorplan: no clear place for $name"
        exit 1
      }
    }
    set y [expr {$top_edge - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.2f, %.2f)" $name $orientation $x $y]
    if {$previous_right ne ""} {
      lappend gap_boxes [list $edge $previous_right $x $y $top_edge]
    }
    set previous_right [expr {$x + $width}]
    set x [snap_up [expr {$x + $width + $gap}] $site_width]
  }
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep global placement out of the gap mouths, where port 1 wires enter the gaps from the channels and port 0
# wires leave toward the band
set mouth_depth 15.0
foreach box $gap_boxes {
  lassign $box edge left right bottom top
  foreach {low high} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$top - $mouth_depth}] $top] {
    create_blockage -region [list $left $low $right $high] -soft
  }
}

# Proc to list a bus from its top bit down
proc bus_bits {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Proc to place a list of pins in order along one edge, centred on a point, two tracks apart
proc place_pin_row {names edge centre} {
  global pin_layer_horizontal pin_layer_vertical
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set step [expr {2.0 * [[[ord::get_db_tech] findLayer $layer] getPitch] / $dbu}]
  set start [expr {$centre + $step * ([llength $names] - 1) / 2.0}]
  if {$edge in {west east}} {
    set x [expr {($edge eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
  } else {
    set start [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
    set y [expr {($edge eq "south" ? [$die yMin] : [$die yMax]) / double($dbu)}]
  }
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      puts "floorplan: port $name not found"
      exit 1
    }
    if {$edge in {west east}} {
      set location [list $x [expr {$start - $index * $step}]]
    } else {
      set location [list [expr {$start + $index * $step}] $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Proc to write the pin order, edge by edge
proc write_pin_order {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
    set key [expr {$edge in {west east} ? -$y : $x}]
    lappend rows [list $edge $key [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
  set handle [open $file_name w]
  puts $handle "# edge order port layer x_um y_um (west and east north to south, north and south west to east)"
  foreach edge {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge key name layer x y
      puts $handle [format "%-6s %3d %-16s %s %9.3f %9.3f" $edge $order $name $layer $x $y]
      incr order
    }
  }
  close $handle
}

# Front end on the west edge, north to south: chain 1 streams near the chain 1 row, then the clock, reset and
# returned words at the middle of the band beside the gate cluster, then chain 0
set band_middle [expr {($core_bottom + $core_top) / 2.0}]
set west_pins {}
foreach stream {c1_bw2 c1_bw1} {
  lappend west_pins {*}[bus_bits fe_${stream}_i 11] {*}[bus_bits fe_${stream}_q 11] fe_${stream}_valid
}
lappend west_pins {*}[bus_bits fe_cfo_word 15] fe_agc_freeze core_clk core_rst_n
foreach stream {c0_bw1 c0_bw2} {
  lappend west_pins {*}[bus_bits fe_${stream}_i 11] {*}[bus_bits fe_${stream}_q 11] fe_${stream}_valid
}
place_pin_row $west_pins west $band_middle

# Demodulator on the east edge, north to south: chain 1 word, handshake, chain 0 word
set east_pins [concat [bus_bits dm_data 63 32] {dm_valid dm_ready dm_first dm_last} [bus_bits dm_data 31 0]]
place_pin_row $east_pins east $band_middle

# Register port in the west gap of the north row, above the register side of the crossing
set north_gap [lsearch -inline -index 0 $gap_boxes north]
set north_pins [concat {reg_clk reg_rst_n cfg_req cfg_write} [bus_bits cfg_addr 7] [bus_bits cfg_wdata 15] \
  cfg_ack [bus_bits cfg_rdata 15]]
place_pin_row $north_pins north [expr {([lindex $north_gap 1] + [lindex $north_gap 2]) / 2.0}]

# Scan ports in the two gaps of the south row, chains 0 to 3 in the west gap and 4 to 7 in the east gap
set south_gaps [lsearch -all -inline -index 0 $gap_boxes south]
foreach gap_box $south_gaps first {0 4} controls {{scan_en test_mode} {}} {
  set south_pins $controls
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_pin_row $south_pins south [expr {([lindex $gap_box 1] + [lindex $gap_box 2]) / 2.0}]
}

# Hold every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  puts "floorplan: ports left unplaced: $unplaced"
  exit 1
}
write_pin_order $build/pin_order.txt

# Build the power grid
source flow/power.tcl

# Swap the flip-flops for scan twins
scan_replace_flops

write_stage floorplan
