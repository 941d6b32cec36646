source [file dirname [info script]]/setup.tcl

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
