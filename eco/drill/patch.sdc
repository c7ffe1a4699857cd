# ECO drill patch constraints

create_clock -name core_clk -period 12.5 [get_ports count_clk]

# Events come late from the state machine, and each increment still ripples through its counter's carry chain
set_input_delay 3.5 -clock core_clk [get_ports {detect_event abort_event}]
set_output_delay 5.5 -clock core_clk [get_ports {detect_increment abort_increment}]

# Counters and the register port's select are early, and read_data takes bit 9 with time to spare
set_input_delay 1.0 -clock core_clk [get_ports {detect_count* abort_count* status_select status_bit_9_n}]
set_output_delay 1.0 -clock core_clk [get_ports status_bit_9_patched_n]
