source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC_FUNC)

# Design repair takes LVT cells only, so that SLVT is left to timing repair,
# which must keep it within 28% of the cells.
set_dont_use {*_ASAP7_75t_SL}

global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/5_place.odb
write_def $::env(STAGE_OUT)/5_place.def

# placed timing and area
estimate_parasitics -placement
set report $::env(STAGE_OUT)/5_place.rpt
tee -file $report -quiet {report_checks -path_delay max -corner SS -format full_clock_expanded -fields {fanout cap slew}}
# setup is worst at SS, so these equal its figures
tee -file $report -append {report_wns -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_design_area}
