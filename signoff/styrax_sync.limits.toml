# Styrax-SYNC sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size: a ceiling of twice the 36,000-cell estimate
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# corners: slow and fast for timing, typical for power
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# clock port drivers in every mode
[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# front end, west edge
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# demodulator, east edge
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# register port, north edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# correlator throughput: lane-cycles per 128-tap correlation in a saturated pass
[[goal]]
figure = "corr_lane_cycles"
value = "bench_corr_cycles * bench_lanes"
max = 129.0

# outline at the derivative's RTL freeze: the die that gives 45% starting utilization, 2,127.96 x 1,343.68 um
[[goal]]
figure = "die_area_um2"
min = 2852000.0
max = 2866000.0
