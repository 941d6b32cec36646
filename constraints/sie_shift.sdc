# clocks, both driven by the tester at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds both scan controls high: the flops take scan_in through
# their scan inputs, clock gates are open and the resets are held off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
# Chains do not mix clocks, and which chain is on hclk is decided by the
# stitching, so every scan port is timed against both clocks.
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$ahb -max 2000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ahb -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$ahb -max 2000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$ahb -min 0 -add_delay [get_ports {scan_out[*]}]

# key input stream, north edge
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
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# AHB bridge between hclk and clk_core
# The tester's two clocks are not aligned, and the chains never cross between
# them. The functional paths of the bridge stay bounded to one shift period,
# which also covers a scan port timed against the other clock.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
