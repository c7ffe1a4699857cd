# Routed design with one register's clock delayed past the insertion limit

source flow/setup.tcl
read_db $build/route.odb
read_functional_constraints

# Put four slow delay cells ahead of one search region register's clock pin
set register [lindex [lsearch -all -inline -glob [dict get [clock_sinks_by_region] search] */CLK] 0]
for {set count 0} {$count < 4} {incr count} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $register] \
    -buffer_name late_register -net_name late_register
}
write_db $build/late_register.odb
puts "late_register: four delay cells ahead of $register"
