# Placed design with one SRAM's ground pin left off its net

source flow/setup.tcl
read_db $build/place.odb

# Disconnect the ground pin of the north-west history SRAM
set macro [[ord::get_db_block] findInst u_hist_c1_bw2.u_macro]
set pin [$macro findITerm vssd1]
$pin disconnect
write_db $build/unconnected_supply.odb
puts "unconnected_supply: u_hist_c1_bw2.u_macro/vssd1 disconnected"
