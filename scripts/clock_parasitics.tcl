# Clock nets' extracted load and arrival, to compare two layouts' clock reports stage by stage

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set out_dir $::env(CLOCK_PARASITICS_OUT)
file mkdir $out_dir
if {[llength $corners] != 1} {
  puts "clock parasitics: FAIL, load one corner only (FLOW_CORNERS), not $corners"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_functional_constraints
hold_scan_enable
set block [ord::get_db_block]

# The clock report's extraction: the kit's maximum-RC rules
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out_dir/extracted.spef
puts "clock parasitics: $database at $slow_corner, parasitics in $out_dir/extracted.spef"

# Proc to give a report's figure that follows a label, or fail
proc figure_after {text label what} {
  if {![regexp "$label\\s+(\[-0-9.e]+)" $text -> value]} {
    puts "clock parasitics: FAIL, no $label in the report of $what"
    exit 1
  }
  return $value
}

# Every net from a register's clock pin back to the clock port, through buffers, inverters and clock gates; for
# each, its driver, the driver's late arrival and slew, and the net's capacitance
set seen {}
set rows {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      break
    }
    set name [$net getName]
    dict set seen $name 1
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set driver_name [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
      set driver_pin [get_ports -quiet $driver_name]
    } else {
      set driver_name [$driver getName]
      set driver_pin [get_pins $driver_name]
    }
    if {$driver ne "" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    with_output_to_variable text [list report_net -digits 6 [get_nets $name]]
    set capacitance [figure_after $text "Total capacitance:" $name]
    set arrival ""
    if {$driver_pin ne ""} {
      with_output_to_variable text [list report_arrival -scene $slow_corner -digits 6 $driver_pin]
      regexp {\(([A-Za-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early arrival
    }
    lappend rows [list $name $driver_name $arrival $capacitance [llength [$net getITerms]]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
  }
}
set handle [open $out_dir/clock_nets.tsv w]
puts $handle "net\tdriver\tlate_arrival_ns\tcapacitance\tpins"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row "\t"]
}
close $handle
puts "clock parasitics: [llength $rows] clock nets in $out_dir/clock_nets.tsv"
