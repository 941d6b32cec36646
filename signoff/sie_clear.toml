include = ["signoff/sie.limits.toml", "signoff/sie.bumps.toml", "signoff/sie.design.toml"]
design = "build/clear/src/design.json"
patience = 2

[vars]
out = "build/clear"
release = "build/sie"
# the partition pass is the peak; make set-power measures the set pass
power_from = "partition_window_start_ns"
power_to = "partition_window_end_ns"

[files]
synth = "$out/synth/sie.v"
def = "$out/layout/9_clear.def"
gds = "$out/layout/9_clear.gds"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Only the new cells of the CTRL.CLEAR decode and gating may differ from
# release 1.0's finished layout.
[frozen]
start = "$release/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds CTRL.CLEAR as an ECO on the released layout, with no new register"

# goals of the change, derived in the plan
[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

# Faults of the project's own checks on the ECO layout, as for release 1.0.
# The scan chains, the floorplan and the bump map are release 1.0's.
[[fault]]
name = "scan_record_swap"
build = "python3 tests/faults/swap_scan_flops.py $release/layout/scan_chains.csv 5 100"
command = "make ECO=clear OUT=$out scan-sim-final -o $out/layout/9_clear.v"
says = "chain 5 position"
needs = ["$out/layout/9_clear.v", "$release/layout/scan_chains.csv"]
release = true

[[fault]]
patch = "tests/faults/result_keep_reset.patch"
command = "make ECO=clear OUT=$out xcheck -o $out/synth/sie.v"
says = "res_tkeep unknown"
needs = ["$out/synth/sie.v"]
release = true

# The ECO layout is routed, so the smaller buffer's nets are routed again,
# or the extraction of the clock report stops at the open pins.
[[fault]]
name = "stager_clock_buffer"
build = "make ECO=clear OUT=$out THREADS=2 --eval 'stager-clock-buffer: ; STAGE_IN=$(FINAL).odb $(call stage_command,tests/faults/stager_clock_buffer_routed.tcl)' stager-clock-buffer"
command = "make ECO=clear OUT=$out THREADS=2 check-clock -o $out/layout/9_clear.odb"
says = "FAIL register file clock lead is"
needs = ["$out/layout/9_clear.odb"]
release = true

[[fault]]
patch = "tests/faults/ir_over_limit.patch"
command = "make ECO=clear OUT=$out check-ir IR_REPORT=tests/fixtures/ir_report.json"
says = "IR FAIL"

[[fault]]
name = "other_window_peak"
build = "python3 tests/faults/other_window_peak.py build/signoff/sie_clear_set/report.json"
command = "make ECO=clear OUT=$out check-ir IR_REPORT=tests/fixtures/ir_report.json"
says = "more than the"
needs = ["build/signoff/sie_clear_set/report.json"]

[[fault]]
name = "macro_off_edge"
build = "python3 tests/faults/macro_off_edge.py 'gen_probe[1].u_probe_pipeline.gen_bank[2].u_bank.u_macro' 4.32 $release/layout/2_floorplan.def $out/layout/9_clear.def"
command = "make ECO=clear OUT=$out check-floorplan -o $out/layout/9_clear.def"
says = "probe pipeline 1 bank 2 is not against its edge"
needs = ["$release/layout/2_floorplan.def", "$out/layout/9_clear.def"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_buffers.py $out/layout/9_clear.v"
command = "make ECO=clear OUT=$out check-cells -o $out/layout/9_clear.v"
says = "is over 28%"
needs = ["$out/layout/9_clear.v"]

[[fault]]
name = "slow_fast_model"
build = "python3 tests/faults/slow_fast_model.py $out/handoff/sie_func_SS.lib $out/handoff/sie_func_FF.lib"
command = "make ECO=clear OUT=$out check-views HANDOFF_VIEWS="
says = "at FF is not below"
needs = ["$out/layout/9_clear.def", "$out/handoff/sie.v", "$out/handoff/sie.spef", "$out/handoff/sie_*.lib"]
