# Synthesis of a metal-only patch onto the spare cells

set top $::env(ECO_PATCH_TOP)
set netlist $::env(ECO_PATCH_NETLIST)
file mkdir [file dirname $netlist]

# Read the slow library and bar every cell that no spare stands in
set_thread_count $::env(SYNTH_THREADS)
read_liberty $::env(LIB_SLOW)
set spare_cells $::env(ECO_SPARE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $spare_cells} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
puts "eco synthesis: [llength $spare_cells] spare masters free, [llength $barred] cells barred"

# Keep every register of the patch by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the patch against its own constraints where it has them, else for area
read_rtl -top $top $::env(ECO_PATCH_RTL)
link_design $top
if {[info exists ::env(ECO_PATCH_SDC)] && $::env(ECO_PATCH_SDC) ne ""} {
  read_sdc $::env(ECO_PATCH_SDC)
  synthesize
} else {
  synthesize -goal area
}
write_netlist -flat $netlist
report_cell_usage -flat
