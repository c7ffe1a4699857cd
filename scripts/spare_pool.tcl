# Spare pool of a layout: every spare cell with its master, place and whether it is free, and every clock sink with
# its clock region, for scripts/spare_pool.py

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set out $::env(SPARE_POOL_DUMP)
read_db $database
set ::clock_tree_built 1
read_functional_constraints
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set handle [open $out.tmp w]
set spares 0
set free_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *conb* $master]} {
    continue
  }
  # Free: every input on the group's tie net, every output open
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || [$net getName] ne "${group}_tie_low")} {
      set free 0
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  regsub {^sky130_fd_sc_hd__} $master "" master
  puts $handle [join [list spare [$inst getName] $group $master [format %.2f $x] [format %.2f $y] $free] "\t"]
  incr spares
  incr free_count $free
}
set sinks 0
dict for {region names} [clock_sinks_by_region] {
  foreach name $names {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    puts $handle [join [list sink $name $region [format %.2f $x] [format %.2f $y]] "\t"]
    incr sinks
  }
}
close $handle
file rename -force $out.tmp $out
puts "spare pool: $database, $spares spare cells of which $free_count free, $sinks clock sinks, in $out"
if {$spares == 0 || $sinks == 0} {
  puts "spare pool: FAIL, no spare cells or no clock sinks found"
  exit 1
}
