rtl/sie_pkg.sv
rtl/sie_sync.sv
rtl/sie_reset_sync.sv
rtl/sie_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/sie_mbist_compare.sv
rtl/sie_mbist.sv
rtl/sie_registers.sv
rtl/sie_ahb_slave.sv
tests/bridge/bridge_tb.sv
