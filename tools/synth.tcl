lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner, LVT first, SLVT for the paths that need it
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so it is barred and every flop can be swapped for
# an SDFH cell in layout. Scan flops come from layout alone, the design has no
# latch or falling-edge flop, and the fractional-drive cells are barred as in
# the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# registers as written, for the RTL proof at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so no tree depth is added at inputs or taken at outputs.
set_layout_estimate -figures {latency 0}

read_rtl -top sie -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# an always-enabled clock gate would otherwise be folded into a plain clock
set_dont_touch [get_cells -hierarchical *u_icg]

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/sie.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
