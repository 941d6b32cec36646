# The spliced DEF as the change's database and netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(STAGE_OUT)/9_done.def

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $::env(STAGE_OUT)/9_done.odb
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(STAGE_OUT)/9_done.v
