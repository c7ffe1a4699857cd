# Placed design with one signal net drawn on met5

source flow/setup.tcl
read_db $build/place.odb

# Draw a short met5 segment on the first port net
set block [ord::get_db_block]
set net [[$block findBTerm core_rst_n] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 100000 700000
$encoder addPoint 120000 700000
$encoder end
write_db $build/met5_signal.odb
puts "met5_signal: [$net getName] given a met5 segment"
