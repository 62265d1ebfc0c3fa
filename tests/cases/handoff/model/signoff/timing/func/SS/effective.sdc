current_design lsq_top
create_clock -name core_clk -period 1.111000 [get_ports {core_clk}]
create_clock -name apb_clk -period 10.000000 [get_ports {apb_clk}]
set_input_delay 0.000000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {u_apb.psel_q$_DFF_P_/CLK}] [get_ports {apb_psel}]
set_input_delay 4.000000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {u_apb.psel_q$_DFF_P_/CLK}] [get_ports {apb_psel}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_issue.load_valid_q[0]$_DFF_P_/CLK}] [get_ports {ldi0_valid}]
set_input_delay 0.720000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_issue.load_valid_q[0]$_DFF_P_/CLK}] [get_ports {ldi0_valid}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_issue.load_valid_q[0]$_DFF_P_/CLK}] [get_ports {ldv0_valid}]
set_output_delay 0.720000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_issue.load_valid_q[0]$_DFF_P_/CLK}] [get_ports {ldv0_valid}]
