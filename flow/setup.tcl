# Layout setup

set build $::env(BUILD)
set top $::env(DESIGN_TOP)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Corners: slow for setup, fast for hold; the SRAMs have a typical view in both
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(LIB_SLOW)
read_liberty -corner ff_n40C_1v95 $::env(LIB_FAST)
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty -corner ss_100C_1v60 $macro_lib
  read_liberty -corner ff_n40C_1v95 $macro_lib
}

# Technology, cells and run-time SRAM abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}

# Cells kept out of synthesis stay out of repair
set_dont_use $::env(DONT_USE_CELLS)

# Proc to read a stage's database with its constraints
proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_functional_constraints
}

# Proc to read the functional constraints; scan_en stays free so that hold repair sees the shift paths
proc read_functional_constraints {} {
  global platform_dir
  set ::flow_scan_enable_free 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
}

# Proc to write a stage's database, and a DEF for the tools that read no database
proc write_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  write_def $build/$name.def
  file rename -force $build/$name.odb.tmp $build/$name.odb
  puts "stage $name written"
}

# Floorplan settings
set site unithd
set row_height 2.72
set site_width 0.46
set start_utilization 0.45
set aspect_ratio 1.6
set die_margin 10.0
set macro_gap 60.0
set macro_end_space 20.0
set channel_height 40.0
set macro_halo 4.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid settings: met5 follows the chip's straps, met4 is spread to leave most vertical tracks to signals
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set met4_width 1.6
set met4_pitch 54.4
set met4_offset 27.2

# Placement settings
set place_density 0.62
set gate_cluster_offset 12.0
set gate_cluster_pitch 12.0
set tie_cell sky130_fd_sc_hd__conb_1

# Clock tree settings: every register near 3.2 ns, so that the west port registers stand within 0.3 ns of
# 3.5 ns and no pin passes 3.5 ns once derated
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_buffers {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set clock_latency_target 3.2
set clock_tree_skew 0.3

# Routing settings: signals on met1 to met4, met5 for the grid alone
set signal_layers met1-met4
set clock_layers met3-met4
