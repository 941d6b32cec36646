# Abstract, parasitics and netlist of the finished layout. The timing models
# are written by views_model.tcl, a session a corner.
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_OUT)

read_db $::env(STAGE_IN)

# Occupied layers are blocked whole, so the top sees the pins and nothing
# under the outline to route through.
write_abstract_lef -bloat_occupied_layers $out/sie.lef

# ASAP7 has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/sie.spef

write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $out/sie.v
