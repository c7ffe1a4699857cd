# Power grid

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 straps in the band, gaps and channels, met5 straps over the whole block,
# which stand out as pins for the chip's straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: the met5 straps cross each macro's met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Write the feed points, both ends of every met5 strap, where the chip's straps join
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feed_points {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire getDX] < [$die dx] / 2} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      foreach x [list [expr {([$wire xMin] / double($dbu)) + 1.0}] [expr {([$wire xMax] / double($dbu)) - 1.0}]] {
        dict lappend feed_points $net_name [format {["met5", %.3f, %.3f]} $x $y]
      }
    }
  }
}
set handle [open $build/power_sources.toml w]
puts $handle "# Feed points of the supply straps, written by flow/power.tcl"
puts $handle {[power]}
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \[[join [dict get $feed_points $net_name] {, }]\]"
  puts "power: [llength [dict get $feed_points $net_name]] feed points on $net_name"
  if {![llength [dict get $feed_points $net_name]]} {
    puts "power: no met5 strap on $net_name"
    exit 1
  }
}
close $handle
