# Connectivity and spare cells of a layout, for the ECO mapper

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one line a port, a placed cell and a signal pin; an open pin has the net "-"
set handle [open $::env(ECO_DUMP).tmp w]
puts $handle "design\t[$block getName]\t$::env(ECO_START_DB)"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $handle "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  set signal_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend signal_pins "pin\t$name\t[$mterm getName]\t[$mterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  if {![llength $signal_pins]} {
    continue
  }
  puts $handle [format "cell\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [$inst getPlacementStatus] [$inst getSourceType]]
  puts $handle [join $signal_pins "\n"]
  incr cells
}
close $handle
file rename -force $::env(ECO_DUMP).tmp $::env(ECO_DUMP)
puts "eco dump: $cells cells with signal pins from $::env(ECO_START_DB)"
