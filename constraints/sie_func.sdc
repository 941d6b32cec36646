# clocks
set core_period 833
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds both scan controls low, so the chains never shift
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has a typical view only, so it takes twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# key input stream, north edge
set core [at_mean_arrival clk_core]
set north_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tlast in_tvalid}]
set_input_delay {*}$core -max 380 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 380 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# spill stream, south edge
set south_outputs [get_ports {spill_tdata[*] spill_tkeep[*] spill_tuser[*] spill_tlast spill_tvalid}]
set_output_delay {*}$core -max 425 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs
set_input_delay {*}$core -max 425 [get_ports spill_tready]
set_input_delay {*}$core -min 0 [get_ports spill_tready]

# result stream, east edge
set east_outputs [get_ports {res_tdata[*] res_tkeep[*] res_tlast res_tvalid}]
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB-Lite slave, west edge
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# scan ports, against either clock since each chain keeps to one, with a
# fifth of the clk_core period outside
set scan_outside [expr {round($core_period / 5.0)}]
set_input_delay {*}$core -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$ahb -max $scan_outside -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ahb -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$ahb -max $scan_outside -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$ahb -min 0 -add_delay [get_ports {scan_out[*]}]
# scan_out only repeats the last flop of its chain while scan_en is low, so
# nothing outside reads it in this mode; the shift mode times it
set_false_path -to [get_ports {scan_out[*]}]

# resets
# Each reset pin is asynchronous and only reaches the clear pins of its own
# two-flop synchronizer. Its delay is bounded to one period of its clock, and
# the removal check is left to the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# AHB bridge between hclk and clk_core
# The two clocks are asynchronous and the bridge is the only logic between
# them. Request and acknowledge pass two-flop synchronizers, and the holding
# registers are read only once the synchronized handshake shows them stable.
# Each direction is bounded to the shorter period so that the held words
# arrive before the handshake that qualifies them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# A second access may follow its predecessor as soon as the AHB side allows,
# and its request then rises at the fourth hclk edge after the last one fell.
# That needs the acknowledge low at the hclk synchronizer in time, which holds
# while the request and acknowledge crossings with their setup take under
# 4 ns less three clk_core periods together, 1.50 ns at 833 ps. Each is
# bounded to 500 ps so that every layout keeps it.
set_max_delay -ignore_clock_latency 500 -from [get_cells {u_ahb_slave.bridge_request*}] \
  -to [get_cells {u_registers.u_request_sync.stage_1*}]
set_max_delay -ignore_clock_latency 500 -from [get_cells {u_registers.bridge_acknowledge*}] \
  -to [get_cells {u_ahb_slave.u_acknowledge_sync.stage_1*}]
