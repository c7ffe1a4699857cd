# ECO drill patch constraints

create_clock -name core_clk -period 12.5 [get_ports count_clk]

# Events come late from the state machine, and each patched increment still ripples through its counter's carry
# chain, which takes 3.9 ns at the slow corner
set_input_delay 4.6 -clock core_clk [get_ports {detect_event detect_event_n abort_event}]
set_output_delay 5.2 -clock core_clk [get_ports {detect_increment detect_increment_n abort_count_0_patched}]

# Counters and the register port's select are early, and read_data takes bit 9 with time to spare
set_input_delay 1.0 -clock core_clk [get_ports {detect_count_* abort_count_1* status_select status_bit_9}]
set_output_delay 1.0 -clock core_clk [get_ports status_bit_9_patched]
