# Scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock on both clock pins
create_clock -name scan_clk -period 40.0 [get_ports {core_clk reg_clk}]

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
# Shift holds scan_en and test_mode high: every clock gate is open, every flop takes its scan input, and the
# reset pins pass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Every port against the shift clock
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
