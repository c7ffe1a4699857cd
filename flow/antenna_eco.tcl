# Antenna ECO on the routed layout

source flow/setup.tcl
source tools/net_layers.tcl
set source_stage $::env(ANTENNA_FROM)
set target_stage $::env(ANTENNA_TO)
read_stage $source_stage
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the nets that the open checker finds over a ratio. The place-and-route tool's own check counts the
# driver's diffusion for a wire on met4 that only met4 joins to the gate, and passes such nets.
set handle [open $::env(ANTENNA_REPORT)]
set report [read $handle]
close $handle
set nets {}
set net_name ""
foreach line [split $report "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set net_name $name
  } elseif {[string match *VIOLATED* $line] && $net_name ne ""} {
    dict set nets $net_name 1
  }
}
puts "antenna eco: [dict size $nets] nets over a ratio in $source_stage"

# Route each such net anew below met4, so that long wires lie on layers that the gate's own lower wiring
# joins; only the ways into pins, such as the SRAMs' met4 pins, reach met4
if {[dict size $nets]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  keep_net_layers [get_nets [dict keys $nets]] $bottom_layer-met3
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "antenna eco: no net $name in $source_stage"
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "antenna eco: $name routed anew on $bottom_layer to met3"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/${target_stage}_drc.rpt
  set violations 0
  if {[file exists $build/${target_stage}_drc.rpt]} {
    set handle [open $build/${target_stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "antenna eco: $violations router violations"
  if {$violations} {
    exit 1
  }
}
write_stage $target_stage
