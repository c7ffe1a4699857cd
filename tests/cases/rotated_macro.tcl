# Placed design with one SRAM turned the wrong way

source flow/setup.tcl
read_db $build/place.odb

# Mirror the north-west history SRAM so that its port 0 faces the core edge
set macro [[ord::get_db_block] findInst u_hist_c1_bw2.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM
write_db $build/rotated_macro.odb
puts "rotated_macro: u_hist_c1_bw2.u_macro turned to [$macro getOrient]"
