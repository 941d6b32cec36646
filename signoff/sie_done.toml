include = ["signoff/sie.limits.toml", "signoff/sie.bumps.toml", "signoff/sie.design.toml"]
design = "build/done/src/design.json"
# a whole run takes about 30 minutes, and drop, power and routing take over ten each
patience = 2

[vars]
out = "build/done"
base = "build/sie"
# the partition pass is the peak; make set-power measures the set pass
power_from = "partition_window_start_ns"
power_to = "partition_window_end_ns"

[files]
synth = "$out/synth/sie.v"
def = "$out/layout/9_done.def"
gds = "$out/layout/9_done.gds"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Release 3.2 changes only metal and vias on release 3.1's base layers. The
# via layers below V7 and M1 are judged by the mask comparison, since every
# connection to a cell pin books a V1 via on the pin's M1.
[frozen]
start = "$base/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 3.2 is a metal-only change on release 3.1's base layers, at tape-out with them"

# release 3.1's goals, which the change keeps
[[goal]]
figure = "period_clk_core_ns"
max = 0.833

[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "clock_power_mw"
max = 7.0

[[goal]]
figure = "synth_cells"
max = 44000

[[goal]]
figure = "placed_cells"
max = 57689

[[goal]]
figure = "die_area_um2"
max = 22749

# the change's own goals (plan, Release 3.2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# the locked bench with the change's patch, at release 2.0's period
[[extra_bench]]
top = "sie_tb"
files = ["build/done/src/tb/sie_tb_pkg.sv", "build/done/src/tb/sie_tb.sv"]
plusargs = ["+test=partition +seed=1 +period_ns=0.943", "+test=recursion +seed=1 +period_ns=0.943", "+test=duplicates +seed=1 +period_ns=0.943", "+test=malformed +seed=1 +period_ns=0.943", "+test=registers +seed=1 +period_ns=0.943", "+test=corereset +seed=1 +period_ns=0.943", "+test=ahbreset +seed=1 +period_ns=0.943", "+test=resets +seed=1 +period_ns=0.943", "+test=scan +seed=1 +period_ns=0.943", "+test=partition +seed=2 +period_ns=0.943", "+test=resets +seed=2 +period_ns=0.943", "+test=done +seed=2 +period_ns=0.943"]

# CTRL.START with CTRL.CLEAR at the earliest edges after a job list ends
[[extra_bench]]
top = "start_clear_tb"
files = ["build/done/src/tb/sie_tb_pkg.sv", "build/done/src/tests/start_clear/start_clear_tb.sv"]
plusargs = ["+timing=bus +seed=1", "+timing=read +seed=2 +period_ns=1.25", "+timing=bus +seed=3 +period_ns=0.7", "+timing=read +seed=4", "+timing=read +seed=5 +hclk_ns=3.1"]

# res_tlast low outside result beats from the first core reset on
[[extra_bench]]
top = "result_idle_tb"
files = ["build/done/src/tb/sie_tb_pkg.sv", "build/done/src/tests/result_idle/result_idle_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +period_ns=2.9", "+seed=3 +period_ns=0.7", "+seed=4 +period_ns=10", "+seed=5 +period_ns=0.943"]

# Faults of the project's own checks on the change's layout. The floorplan,
# the chains, the spares as inserted and the bump map are release 3.1's.
[[fault]]
name = "scan_record_swap"
build = "python3 tests/faults/swap_scan_flops.py $base/layout/scan_chains.csv 5 100"
command = "make ECO=done OUT=$out scan-sim-final -o $out/layout/9_done.v -o $base/layout/scan_chains.csv -o $base/layout/spares.csv -o $out/layout/spares_used.csv"
says = "chain 5 position"
needs = ["$out/layout/9_done.v", "$base/layout/scan_chains.csv", "$base/layout/spares.csv", "$out/layout/spares_used.csv"]
release = true

[[fault]]
patch = "tests/faults/result_keep_reset.patch"
command = "make ECO=done OUT=$out xcheck -o $out/synth/sie.v"
says = "res_tkeep unknown"
needs = ["$out/synth/sie.v"]
release = true

[[fault]]
name = "wrong_patch_gate"
patch = "tests/faults/done_patch_gate.patch"
command = "make ECO=done OUT=$out $out/layout/patch.csv -o $out/synth/sie.v -o $base/synth/sie.v -o $base/layout/8_final.v"
says = "does not take the changed next state"
needs = ["$out/synth/sie.v", "$base/synth/sie.v", "$base/layout/8_final.v"]
release = true

# The change's layout is routed, so the smaller buffer's nets are routed
# again, or the extraction of the clock report stops at the open pins.
[[fault]]
name = "stager_clock_buffer"
build = "make ECO=done OUT=$out THREADS=2 --eval 'stager-clock-buffer: ; STAGE_IN=$(FINAL).odb $(call stage_command,tests/faults/stager_clock_buffer_routed.tcl)' stager-clock-buffer"
command = "make ECO=done OUT=$out THREADS=2 check-clock -o $out/layout/9_done.odb -o $base/layout/6_cts_clock.csv"
says = "FAIL register file clock lead is"
needs = ["$out/layout/9_done.odb", "$base/layout/6_cts_clock.csv"]
release = true

[[fault]]
patch = "tests/faults/ir_over_limit.patch"
command = "make ECO=done OUT=$out check-ir IR_REPORT=tests/cases/ir_report.json"
says = "IR FAIL"

[[fault]]
name = "other_window_peak"
build = "python3 tests/faults/other_window_peak.py build/signoff/sie_done_set/report.json"
command = "make ECO=done OUT=$out check-ir IR_REPORT=tests/cases/ir_report.json"
says = "more than the"
needs = ["build/signoff/sie_done_set/report.json"]

[[fault]]
name = "macro_off_edge"
build = "python3 tests/faults/macro_off_edge.py 'gen_probe[1].u_probe_pipeline.gen_bank[2].u_bank.u_macro' 4.32 $base/layout/2_floorplan.def $out/layout/9_done.def"
command = "make ECO=done OUT=$out check-floorplan -o $base/layout/2_floorplan.def -o $out/layout/9_done.def -o $base/layout/spares.csv -o $out/layout/spares_used.csv"
says = "probe pipeline 1 bank 2 is not against its edge"
needs = ["$base/layout/2_floorplan.def", "$out/layout/9_done.def", "$base/layout/spares.csv", "$out/layout/spares_used.csv"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_buffers.py $out/layout/9_done.v"
command = "make ECO=done OUT=$out check-cells -o $out/layout/9_done.v"
says = "is over 28%"
needs = ["$out/layout/9_done.v"]

[[fault]]
name = "slow_fast_model"
build = "python3 tests/faults/slow_fast_model.py $out/handoff/sie_func_SS.lib $out/handoff/sie_func_FF.lib"
command = "make ECO=done OUT=$out check-views HANDOFF_VIEWS="
says = "at FF is not below"
needs = ["$out/layout/9_done.def", "$out/handoff/sie.v", "$out/handoff/sie.spef", "$out/handoff/sie_*.lib", "$base/handoff/sie.lef", "$out/handoff/sie.lef"]

[[fault]]
patch = "tests/faults/bridge_raise_early.patch"
command = "make ECO=done OUT=$out bridge-sim"
says = "BRIDGE FAIL"

[[fault]]
name = "vt_swap"
build = "python3 tests/faults/swap_vt_gds.py $out/layout/9_done.gds $out/layout/9_done_vt.gds && mv $out/layout/9_done_vt.gds $out/layout/9_done.gds"
command = "make ECO=done OUT=$out check-masks -o $base/layout/8_final.gds -o $out/layout/9_done.gds"
says = "held layers differ"
needs = ["$base/layout/8_final.gds", "$out/layout/9_done.gds"]
release = true

[[fault]]
name = "m1_shape"
build = "python3 tests/faults/add_shape_gds.py $out/layout/9_done.gds $out/layout/9_done_m1.gds && mv $out/layout/9_done_m1.gds $out/layout/9_done.gds"
command = "make ECO=done OUT=$out check-masks -o $base/layout/8_final.gds -o $out/layout/9_done.gds"
says = "19/0 M1"
needs = ["$base/layout/8_final.gds", "$out/layout/9_done.gds"]

# Faults of the stuck-at test checks (plan, Test). The coverage check itself
# fails on the run's own figures, which are below the plan's targets, so it
# has no planted fault here.
[[fault]]
name = "stil_expected_bit"
build = "python3 tests/faults/test_inputs.py flip-bit $out/test/sie.stil"
command = "make ECO=done OUT=$out patterns-sim PATTERNS_SERIAL=0 PATTERNS_OUT=$out/patterns_fault -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/9_done.v -o $base/layout/scan_chains.csv"
says = "PATTERNS FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/9_done.v", "$base/layout/scan_chains.csv"]

[[fault]]
name = "netlist_stuck_gate"
build = "python3 tests/faults/test_inputs.py plant-netlist $out/layout/9_done.v $out/test/faults.csv"
command = "make ECO=done OUT=$out patterns-sim PATTERNS_SERIAL=0 PATTERNS_OUT=$out/patterns_fault -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/9_done.v -o $base/layout/scan_chains.csv"
says = "PATTERNS FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/9_done.v", "$base/layout/scan_chains.csv"]

[[fault]]
name = "undetectable_claim"
build = "python3 tests/faults/test_inputs.py claim-undetectable $out/test/faults.csv"
command = "make ECO=done OUT=$out prove-undetectable UNDETECTABLE_SAMPLE=20"
says = "NOT PROVED"
needs = ["$out/test/faults.csv", "$out/layout/9_done.v"]

[[fault]]
name = "fault_list_short"
build = "python3 tests/faults/test_inputs.py drop-row $out/test/faults.csv"
command = "make ECO=done OUT=$out check-fault-list -o $out/test/faults.csv -o $out/test/patterns.txt -o $out/test/summary.txt -o $out/test/analysis.txt"
says = "faults listed, expected ids"
needs = ["$out/test/faults.csv", "$out/test/patterns.txt", "$out/test/summary.txt", "$out/test/analysis.txt"]

[[fault]]
name = "planted_bit_moved"
build = "python3 tests/faults/test_inputs.py move-bits $out/test/faults.csv"
command = "make ECO=done OUT=$out planted-sim PATTERNS_OUT=$out/patterns_fault -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/9_done.v -o $base/layout/scan_chains.csv"
says = "PLANTED FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/9_done.v", "$base/layout/scan_chains.csv"]
release = true
