# ECO drill bindings

# Counters and their clock and reset, by register
input detect_count[15:0] register u_cfg_regs.detect_count[15:0]
input abort_count[15:0] register u_cfg_regs.abort_count[15:0]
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
