# Functional mode constraints

source /opt/signoff/sdc.tcl

# Front end and core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]

# Register port clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Test controls
# test_mode only bypasses the reset synchronizers for shift, so functional mode holds it low.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free so that hold repair sees the stitched shift paths. Sign-off holds it low,
# because the chain that ends on reg_clk registers would otherwise read as a crossing.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Front end, west edge
set fe_inputs [get_ports {fe_c*_bw*_i[*] fe_c*_bw*_q[*] fe_c*_bw*_valid}]
set fe_outputs [get_ports {fe_cfo_word[*] fe_agc_freeze}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 8.1 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 8.1 $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# Demodulator, east edge
set_input_delay {*}$outside -max 5.6 [get_ports dm_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dm_ready]
set_output_delay {*}$outside -max 5.6 [get_ports {dm_valid dm_first dm_last dm_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dm_valid dm_first dm_last dm_data[*]}]

# Scan ports at functional speed
set_input_delay {*}$outside -max 6.25 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.25 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Register port, north edge
set outside [at_mean_arrival reg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 20.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 20.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# Asynchronous resets
# Each reset is asserted asynchronously and released through its synchronizer, so only the path into the
# synchronizer is bounded, to one core clock period; hold is not checked on it.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossings, reg_clk to core_clk
# The registered request and the register side's reset state enter two-flop synchronizers. The access registers
# load at the reg_clk edge at which the request rises and hold until the acknowledge falls. Each path is bounded
# to one core clock period, and cfg_regs takes the access two core_clk edges (25 ns) after the request's first
# synchronizer stage can capture it, so the data have settled by then. The bound must stay below that 25 ns. Hold
# is not checked across the asynchronous boundary.
set register_launch [get_pins {u_cfg_port.request$*/CLK u_cfg_port.access_*/CLK u_reg_reset.stage2*/CLK}]
set core_capture [get_pins {u_cfg_regs.*/D}]
set_max_delay 12.5 -ignore_clock_latency -from $register_launch -to $core_capture
set_false_path -hold -from $register_launch -to $core_capture

# Register port crossings, core_clk to reg_clk
# The acknowledge and the core's reset state enter two-flop synchronizers. The read data load at the core_clk
# edge at which the acknowledge rises and hold until the next access. Each path is bounded to one core clock
# period, and cfg_port takes the data two reg_clk edges (100 ns) after the acknowledge's first synchronizer stage
# can capture it, so the bound must stay below that 100 ns.
set core_launch [get_pins {u_cfg_regs.acknowledge$*/CLK u_cfg_regs.read_data*/CLK u_core_reset.stage2*/CLK}]
set register_capture [get_pins {u_cfg_port.*/D}]
set_max_delay 12.5 -ignore_clock_latency -from $core_launch -to $register_capture
set_false_path -hold -from $core_launch -to $register_capture
