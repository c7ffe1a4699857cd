# ECO drill bindings

# Counters and their clock and reset, by register
input detect_count_15_6[9:0] register u_cfg_regs.detect_count[15:6]
input abort_count_15_14[1:0] register u_cfg_regs.abort_count[15:14]
input abort_count_12_0[12:0] register u_cfg_regs.abort_count[12:0]
input count_clk pin u_cfg_regs.detect_count[0]/CLK
input rst_n pin u_cfg_regs.detect_count[0]/RESET_B

# Bits 5:0 of the detection count come from the nand4 that the signed netlist already has on them, and bit 13
# of the abort count from its inverter
input detect_count_5_0_full_n pin _053555_/Y
input abort_count_13_n pin _053432_/Y

# Events, each as its counter's incrementer reads it
input detect_event pin _041878_/Y
input detect_event_n pin _041553_/X
input abort_event pin _041704_/X

# The detection event enters its incrementer twice, as it is and inverted towards bits 15:6
output detect_increment loads _041878_/Y cone u_cfg_regs.detect_count[*]
output detect_increment_n pin _053556_/B

# The abort incrementer reads bit 0 of its count in place of the register
output abort_count_0_patched loads u_cfg_regs.abort_count[0]/Q cone u_cfg_regs.abort_count[*]

# STATUS select, and the part of bit 9 of the register value that the nand3 gives; the o2111ai on the other
# input is too weak for a longer net
input status_select pin _053289_/Y
input status_bit_9 pin _053399_/A2
output status_bit_9_patched pin _053399_/A2
