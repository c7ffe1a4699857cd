# Antenna check of a stage's DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
read_def $::env(BUILD)/$::env(ANTENNA_STAGE).def

# Judge only what is wired, as a layout without routes would be judged on guides
set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  puts "antenna check: $::env(ANTENNA_STAGE) has no routed net"
  exit 1
}
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $::env(ANTENNA_STAGE), $count nets over a ratio"
