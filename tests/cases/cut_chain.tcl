# Placed netlist with one scan chain cut

set build $::env(BUILD)
read_db $build/place.odb
set block [ord::get_db_block]

# Find a scan flop fed by another scan flop, inside a chain
set cut ""
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set cut $inst
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  puts "cut_chain: no scan flop follows another"
  exit 1
}

# Feed its scan input from its own output, which cuts the chain there
set scan_input [$cut findITerm SCD]
set feeder [[$scan_input getNet] getName]
$scan_input disconnect
$scan_input connect [[$cut findITerm Q] getNet]
write_verilog $build/cut_chain.v
puts "cut_chain: [$cut getName] now shifts its own output instead of $feeder"
