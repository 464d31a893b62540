set_units -time ps -capacitance fF
current_design lpm_root
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {req_valid}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {req_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {req_key[0]}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {req_key[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {scan_out}]
set_output_delay 250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {scan_out}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {fwd_valid}]
set_output_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_port/CLK}] [get_ports {fwd_valid}]
set_load -pin_load 5.0000 [get_ports {fwd_valid}]
