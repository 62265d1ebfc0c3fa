# deliberate test bug: a 40 ps clock, which the three inverters between the top's flop and the partition's cannot meet
create_clock -name core_clk -period 40 [get_ports core_clk]
set_output_delay -clock core_clk 0 [get_ports data_out]
