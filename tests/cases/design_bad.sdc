# Constraints with no output budgets and a port that the design lacks

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 400 [get_ports s_axis_tdata*]
set_input_delay -clock clk 400 [get_ports s_axis_tpixel]
