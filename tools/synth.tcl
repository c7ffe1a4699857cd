# Synthesis of styrax_sync

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# Read libraries, slow corner first for the units
set_thread_count $::env(SYNTH_THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer enable gates beside the regional gates
if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# Read the design with the macros as black boxes
read_rtl -top $top -blackbox sky130_sram_2kbyte_1rw1r_32x512_8 -blackbox sky130_sram_1kbyte_1rw1r_32x256_8 \
  {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Leave room for wires and the clock tree: synthesis sees a larger setup uncertainty than the layout does
if {[info exists ::env(SYNTH_SETUP_MARGIN)] && $::env(SYNTH_SETUP_MARGIN) > 0} {
  set_clock_uncertainty -setup [expr {0.375 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks core_clk]
}

# Build flat at the functional clocks
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat $out/synth.v
write_register_record $out/registers.tsv

# Report area and timing
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns
report_tns
