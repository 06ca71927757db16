# Clock-path slew limit
create_clock -name prof_clk -period 1000 [get_ports prof_clk]
set_max_transition 60 -clock_path [get_clocks prof_clk]
