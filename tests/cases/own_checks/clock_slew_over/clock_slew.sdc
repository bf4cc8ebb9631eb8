# Clock with a clock-path slew limit that no buffer meets, in ps

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports clk]

# Limit clock-path slew to 1 ps
set_max_transition -clock_path 1 [get_clocks clk]
