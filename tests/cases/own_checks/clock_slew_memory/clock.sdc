# Memory clock with a slow input edge, in ps

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name memory_clk -period 1000 [get_ports memory_clk]
set_input_transition 20 [get_ports clk]

# Give the memory's clock pin 100 ps from 10 to 90%, which the timer reports as 75 ps in the
# memory's own thresholds of 20 and 80%
set_input_transition 100 [get_ports memory_clk]
