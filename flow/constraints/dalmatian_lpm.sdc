# MODE
# Sign-off sets SIGNOFF_MODE. The flow leaves it unset and then gets the functional clocks with the test controls free.
set signoff_mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set signoff_mode $::env(SIGNOFF_MODE)
}
if {$signoff_mode ni {"" func shift}} {
  error "dalmatian_lpm.sdc: unknown SIGNOFF_MODE $signoff_mode"
}

# CLOCKS
set clk_period 833
set hclk_period 2000
if {$signoff_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$signoff_mode eq "func"} {
  # Functional operation holds the scan and test controls low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$signoff_mode eq "shift"} {
  # Scan shift holds the scan and test controls high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # The flow leaves the test controls free so that shift paths get hold repair. Both are
  # static in every signed-off mode and their setup is signed off at the 10 ns shift
  # period, so the flow does not repair their setup at the functional period.
  set_false_path -setup -from [get_ports {scan_en test_mode}]

  # The top's chains run the length of the strip. Their scan inputs are only
  # used in shift, at 10 ns, so the flow does not hold them to the functional
  # period; otherwise hold repair on a long link stops at its setup slack.
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
  }
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {rsp*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

set clk_inputs [get_ports {rst_n scan_en test_mode scan_in[10:0] req?_*}]
set clk_outputs [get_ports {scan_out[10:0] req_skip_next rsp*}]
set hclk_inputs [get_ports {hresetn scan_in[11] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {scan_out[11] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs
set_input_delay {*}$hclk_arrival -min 0 $hclk_inputs
set_output_delay {*}$hclk_arrival -min 0 $hclk_outputs

# 30% of each period, rounded up to whole ps
set clk_budget [expr {(3 * $clk_period + 9) / 10}]
set hclk_budget [expr {(3 * $hclk_period + 9) / 10}]

if {$signoff_mode eq "shift"} {
  set_input_delay {*}$clk_arrival -max $clk_budget $clk_inputs
  set_output_delay {*}$clk_arrival -max $clk_budget $clk_outputs
  set_input_delay {*}$hclk_arrival -max $hclk_budget $hclk_inputs
  set_output_delay {*}$hclk_arrival -max $hclk_budget $hclk_outputs
} else {
  # Core controls and scan chains 0 to 10
  set_input_delay {*}$clk_arrival -max $clk_budget [get_ports {rst_n scan_en test_mode scan_in[10:0]}]
  set_output_delay {*}$clk_arrival -max $clk_budget [get_ports {scan_out[10:0]}]

  # Request pipes
  set_input_delay {*}$clk_arrival -max 350 [get_ports {req?_*}]
  set_output_delay {*}$clk_arrival -max 420 [get_ports {req_skip_next}]

  # Results
  set_output_delay {*}$clk_arrival -max 420 [get_ports {rsp*}]

  # AHB-Lite port and fabric reset
  set_input_delay {*}$hclk_arrival -max 900 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set_output_delay {*}$hclk_arrival -max 900 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

  # Scan chain 11
  set_input_delay {*}$hclk_arrival -max $hclk_budget [get_ports {scan_in[11]}]
  set_output_delay {*}$hclk_arrival -max $hclk_budget [get_ports {scan_out[11]}]
}

# The flow leaves the test controls free, and they reach registers of both clocks.
if {$signoff_mode eq ""} {
  set_input_delay {*}$hclk_arrival -add_delay -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$hclk_arrival -add_delay -max $hclk_budget [get_ports {scan_en test_mode}]

  # Each clock's delay on the test controls is meant for that clock's registers only, so the pairing across clocks is cut.
  set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks hclk]
  # The same as above, for the delay on hclk.
  set_false_path -from [get_clocks hclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
}

# CLOCK CROSSINGS, HCLK TO CLK
set crossing_max 833

# The command request is a level that the update engine takes through two flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_ahb_slave.cmd_request*}] -to [get_cells {u_update_engine.u_request_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_ahb_slave.cmd_request*}] -to [get_cells {u_update_engine.u_request_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# The command registers hold still while the request is high, and the engine copies them once its synchronized
# request is seen. Only the command registers feed the copy registers.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_update_engine.copy_*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_update_engine.copy_*}] ;# clocks are asynchronous, no hold relation

# CLOCK CROSSINGS, CLK TO HCLK
# The acknowledge is a level that the AHB-Lite side takes through two flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_update_engine.cmd_acknowledge*}] -to [get_cells {u_ahb_slave.u_acknowledge_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_update_engine.cmd_acknowledge*}] -to [get_cells {u_ahb_slave.u_acknowledge_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# READY is a level that the AHB-Lite side takes through two flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_update_engine.ready*}] -to [get_cells {u_ahb_slave.u_ready_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_update_engine.ready*}] -to [get_cells {u_ahb_slave.u_ready_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# ALIVE is a level that the AHB-Lite side takes through two flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_update_engine.alive*}] -to [get_cells {u_ahb_slave.u_alive_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_update_engine.alive*}] -to [get_cells {u_ahb_slave.u_alive_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# The dropped-request toggle is taken through three flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_request_stage.u_dropped_event.toggle*}] -to [get_cells {u_ahb_slave.u_dropped_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_request_stage.u_dropped_event.toggle*}] -to [get_cells {u_ahb_slave.u_dropped_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# The index-carry toggle is taken through three flops.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_update_engine.u_carry_event.toggle*}] -to [get_cells {u_ahb_slave.u_carry_sync.stage[0]*}]
set_false_path -hold -from [get_cells {u_update_engine.u_carry_event.toggle*}] -to [get_cells {u_ahb_slave.u_carry_sync.stage[0]*}] ;# clocks are asynchronous, no hold relation

# The engine's read data hold still while the acknowledge is high, and RDATA loads them once the synchronized acknowledge is seen.
set_max_delay $crossing_max -ignore_clock_latency -from [get_cells {u_update_engine.read_data*}] -to [get_cells {u_ahb_slave.rdata*}]
set_false_path -hold -from [get_cells {u_update_engine.read_data*}] -to [get_cells {u_ahb_slave.rdata*}] ;# clocks are asynchronous, no hold relation
