source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/clock_balance.tcl

# The routed tree lands up to 14 ps off the tree stage's estimate, group by
# group, mostly on the long trunk nets (plan, Release 3.1, Clock tree). Its
# gated groups and leaf clusters are balanced again on the extracted wires, by
# threshold voltage alone, which keeps every cell's footprint and every wire.
set report $::env(STAGE_OUT)/8_final.rpt
file delete $report
extract_routed $::env(STAGE_OUT)/8_final_balance.spef
timing_summary $report "routed, before the clock balance"
set changed [balance_routed_groups routed]
set balance [open $::env(STAGE_OUT)/8_final_balance.csv w]
puts $balance "cell,master"
dict for {cell master} $changed {
  puts $balance "[string map {\\ {}} $cell],$master"
}
close $balance
timing_summary $report "routed, after the clock balance"

# Fill cells only, in both flavours so that each gap takes its neighbours'
# implant. Decap cells placed after routing can come too close to the wires
# over them.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/8_final.odb
write_def $::env(STAGE_OUT)/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(STAGE_OUT)/8_final.v
