set_output_delay 0.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {launch/CLK}] [get_ports {data_out}]
