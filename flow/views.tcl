# Hand-off views

source flow/setup.tcl
set views $build/views
file mkdir $views
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db $build/$view_stage.odb
set ::clock_tree_built 1

# Parasitics and Liberty of one corner, in a session of its own. Each corner is extracted with the kit's RC
# rules of its own (maximum at ss, nominal at tt, minimum at ff) and the kit's contact resistances, which the
# technology LEF lacks. The Liberty is timed on the SPEF just written. Its constraints lose their driving
# cells, which would otherwise count into every arc of the model.
if {[info exists ::env(FLOW_CORNERS)] && [llength $corners] == 1} {
  set corner [lindex $corners 0]
  set corner_rc [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre

  # Set the cut resistances from the kit's Magic technology file, in milliohms there. Its first extraction style
  # holds the nominal values, which serve every corner, as in sign-off.
  set magic_cuts [dict create mcon mcon m2c via m3c via2 via3 via3 via4 via4]
  set handle [open $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech]
  set cuts_set {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*contact\s+(\S+)\s+([0-9.]+)\s*$} $line -> name milliohms] && [dict exists $magic_cuts $name]
        && ![dict exists $cuts_set $name]} {
      [[ord::get_db_tech] findLayer [dict get $magic_cuts $name]] setResistance [expr {$milliohms / 1000.0}]
      puts "views: [dict get $magic_cuts $name] [expr {$milliohms / 1000.0}] ohm a cut"
      dict set cuts_set $name 1
    }
  }
  close $handle
  if {[dict size $cuts_set] != [dict size $magic_cuts]} {
    puts "views: found [dict size $cuts_set] of [dict size $magic_cuts] contact resistances in the kit's Magic technology file"
    exit 1
  }

  # Extract and write the corner's parasitics
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $views/${top}_$corner.spef
  puts "views: ${top}_$corner.spef written with [file tail $rules]"

  # Time the corner on that SPEF and write its model
  set handle [open constraints/func.sdc]
  set text [read $handle]
  close $handle
  set handle [open $views/func_model_$corner.sdc w]
  foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $views/func_model_$corner.sdc
  read_spef $views/${top}_$corner.spef
  write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
  file delete $views/func_model_$corner.sdc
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
