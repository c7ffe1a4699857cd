# Hand-off views

source flow/setup.tcl
set views $build/views
file mkdir $views
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db $build/$view_stage.odb
set ::clock_tree_built 1

# Liberty of one corner, in a session of its own. The constraints lose their driving cells, which would
# otherwise count into every arc of the model.
if {[info exists ::env(FLOW_CORNERS)] && [llength $corners] == 1} {
  set handle [open constraints/func.sdc]
  set text [read $handle]
  close $handle
  set handle [open $views/func_model.sdc w]
  foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $views/func_model.sdc
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
  file delete $views/func_model.sdc
  puts "views: ${top}_$corner.lib written"
  exit 0
}

# Constraints of one mode as the finished layout resolves them, in a session of its own
if {[info exists ::env(VIEW_MODE)]} {
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -digits 4 $views/$::env(VIEW_MODE).sdc
  puts "views: $::env(VIEW_MODE).sdc written"
  exit 0
}

# Netlist without the fill cells, and the abstract
write_verilog -remove_cells $filler_cells $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $views/${top}_power.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Parasitics from the routes. The flow's rules hold one model, so the file serves every corner; sign-off
# extracts its own per corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$top.spef

# Pin order along each edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  set key [expr {$edge in {west east} ? -$y : $x}]
  lappend rows [list $edge $key [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set handle [open $views/pin_order.csv w]
puts $handle "pin,edge,layer,x_um,y_um"
foreach edge {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer x y
    puts $handle [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
  }
}
close $handle
puts "views: [llength $rows] pins in $views/pin_order.csv"
