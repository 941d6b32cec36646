rtl/sie_pkg.sv
rtl/sie_sync.sv
rtl/sie_reset_sync.sv
rtl/sie_clock_gate.sv
rtl/sie_sram_2p.sv
rtl/sie_mbist_compare.sv
rtl/sie_input.sv
rtl/sie_hash_lane.sv
rtl/sie_stager_lane.sv
rtl/sie_spill_arbiter.sv
rtl/sie_dispatch.sv
rtl/sie_probe_pipeline.sv
rtl/sie_result_packer.sv
rtl/sie_pass_controller.sv
rtl/sie_mbist.sv
rtl/sie_registers.sv
rtl/sie_ahb_slave.sv
rtl/sie.sv
sim/ICGx1_ASAP7_75t_L.sv
tests/mbist/mbist_fault_pkg.sv
tests/mbist/fakeregfile_128x64.sv
tb/sie_tb_pkg.sv
tests/mbist/mbist_tb.sv
