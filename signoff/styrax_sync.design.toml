# Styrax-SYNC sign-off settings that every layout of the block shares

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with run-time abstracts that give their inputs an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = [
  "u_hist_c0_bw2.u_macro/addr0", "u_hist_c0_bw2.u_macro/addr1", "u_hist_c0_bw2.u_macro/wmask0",
  "u_hist_c1_bw2.u_macro/addr0", "u_hist_c1_bw2.u_macro/addr1", "u_hist_c1_bw2.u_macro/wmask0",
  "u_hist_c0_bw1.u_macro/addr0", "u_hist_c0_bw1.u_macro/addr1", "u_hist_c0_bw1.u_macro/wmask0",
  "u_hist_c1_bw1.u_macro/addr0", "u_hist_c1_bw1.u_macro/addr1", "u_hist_c1_bw1.u_macro/wmask0",
  "u_avg_c0.u_macro/addr0", "u_avg_c0.u_macro/addr1", "u_avg_c0.u_macro/wmask0",
  "u_avg_c1.u_macro/addr0", "u_avg_c1.u_macro/addr1", "u_avg_c1.u_macro/wmask0",
]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the library meets; these pins are held to the SDC's limit"

# Power: 4 mW in each SRAM, fed where the chip's met5 straps join the block's
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Crossings between reg_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode passes each reset pin around its synchronizer, and one clock drives both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_reg_reset.stage2"]
reason = "the registered request and the register side's reset state, into two-flop synchronizers in cfg_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.acknowledge", "u_core_reset.stage2"]
reason = "the acknowledge and the core's reset state, into two-flop synchronizers in cfg_port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_write", "u_cfg_port.access_address", "u_cfg_port.access_wdata"]
reason = "the access registers load at the reg_clk edge at which the request rises and hold until the acknowledge falls; their paths are bounded to 12.5 ns, and cfg_regs takes them two core_clk edges (25 ns) after the request's first synchronizer stage can capture it, so the bound must stay below 25 ns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_data"]
reason = "read data load at the core_clk edge at which the acknowledge rises and hold until the next access; their paths are bounded to 12.5 ns, and cfg_port takes them two reg_clk edges (100 ns) after the acknowledge's first synchronizer stage can capture it, so the bound must stay below 100 ns"

[[crossing]]
scheme = "other"
from = ["u_cfg_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "one scan chain ends on reg_clk flops of the register port, so in functional mode its scan_out shows a reg_clk flop through no function; in shift one clock drives both trees"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan and are stitched into chains after placement; the scan ports stand in the RTL, outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while the core clock is low, joins the core_clk part of one chain to its reg_clk tail"
