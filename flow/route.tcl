source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

set report $::env(STAGE_OUT)/7_route.rpt

# global route
# M8 and M9 carry only the grid, so every signal stays on M2 to M7, the
# clock trunk on M6 and M7 and the leaf clock nets on M5 to M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set clock_layers M5-M7
if {[info exists ::env(CLOCK_ROUTING)] && $::env(CLOCK_ROUTING) ne ""} {
  source $::env(CLOCK_ROUTING)
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -guide_file $::env(STAGE_OUT)/7_route.guide \
  -congestion_report_file $::env(STAGE_OUT)/7_congestion.rpt \
  -congestion_iterations 100 \
  -verbose

file delete $report
estimate_parasitics -global_routing
timing_summary $report "global route, before repair"

# The ports are timed from the register nearest the mean clock arrival, which
# each session picks with its own parasitics. Sign-off picked another register
# and read 1 ps of hold on the scan inputs where the flow read 6 ps, so the
# repair holds every input port 10 ps earlier than its budget.
set core_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tlast in_tvalid spill_tready scan_in[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[*]}]
foreach mode {func shift} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival clk_core] -min -10 -add_delay $core_inputs
  set_input_delay {*}[at_mean_arrival hclk] -min -10 -add_delay $ahb_inputs
}
set_mode func

# repair on the global routes
global_route -start_incremental
repair_design
repair_scan_controls
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
timing_summary $report "global route, after repair"

# The kit has no antenna rules, so this only confirms that none applies.
set antennas [check_antennas -report_file $::env(STAGE_OUT)/7_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
source [file dirname [info script]]/pin_columns.tcl
set pin_blockages [block_pin_columns]
detailed_route \
  -output_drc $::env(STAGE_OUT)/7_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
unblock_pin_columns $pin_blockages

write_db $::env(STAGE_OUT)/7_route.odb
write_def $::env(STAGE_OUT)/7_route.def

# routed timing
extract_routed $::env(STAGE_OUT)/7_route.spef
timing_summary $report "detailed route, extracted"
tee -file $report -append -quiet {report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew}}
tee -file $report -append -quiet {report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {fanout cap slew}}
tee -file $report -append {report_design_area}

# a route that left violations stops the flow here
if {[file size $::env(STAGE_OUT)/7_route_drc.rpt] > 0} {
  error "detailed routing left violations, listed in 7_route_drc.rpt"
}
