# ECO drill bindings

# Counters and their clock and reset, by register
input detect_count[15:0] register u_cfg_regs.detect_count[15:0]
input abort_count_15_12[3:0] register u_cfg_regs.abort_count[15:12]
input abort_count_7_4[3:0] register u_cfg_regs.abort_count[7:4]

# Bits 3:0 and 11:8 of the abort count come from the and4 and nand4 that the signed netlist already has on them,
# which leaves those registers' outputs with the load they were signed with
input abort_count_3_0_full pin _058226_/X
input abort_count_11_8_full_n pin _058227_/Y
input count_clk pin u_cfg_regs.detect_count[0]/CLK
input rst_n pin u_cfg_regs.detect_count[0]/RESET_B

# Events, each the carry into its counter's increment
input detect_event pin _069458_/X
input abort_event pin _087684_/Y
output detect_increment loads _069458_/X cone u_cfg_regs.detect_count[*]
output abort_increment loads _087684_/Y cone u_cfg_regs.abort_count[*]

# STATUS select, and bit 9 of the register value, inverted, where read_data[9] takes it on an access
input status_select pin _058536_/Y
input status_bit_9_n pin _077672_/A2
output status_bit_9_patched_n pin _077672_/A2
