# Netlist of a stage

set build $::env(BUILD)
set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb
write_verilog $build/$stage.v
