include = ["signoff/sie.limits.toml", "signoff/sie.bumps.toml", "signoff/sie.design.toml"]
design = "design.json"
# a whole run takes about 30 minutes, and drop, power and routing take over ten each
patience = 2

[vars]
out = "build/sie"
# the partition pass is the peak; make set-power measures the set pass
power_from = "partition_window_start_ns"
power_to = "partition_window_end_ns"

[files]
synth = "$out/synth/sie.v"
def = "$out/layout/8_final.def"
gds = "$out/layout/8_final.gds"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Release 4.0 keeps release 2.0's ports and pin order on a new outline.
# Release 2.0's final layout is built at its commit.
[frozen]
start = "build/release_2_0/build/sie/layout/8_final.def"
keep = ["ports", "pin_order"]
reason = "release 4.0 keeps release 2.0's interface, so the chip wires its ports in the same order along each edge"

# the 1.2 GHz speed grade's goals, and the cell and area goals derived again
# from release 4.0's netlist and outline (plan, Release 4.0, Power and goals)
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
max = 51000

[[goal]]
figure = "placed_cells"
max = 64500

[[goal]]
figure = "die_area_um2"
max = 24384

# the bench at release 2.0's period, which a 1.2 GHz part also serves; the
# workload run stays at the signed-off period, which the power check reads
[[extra_bench]]
top = "sie_tb"
files = ["tb/sie_tb_pkg.sv", "tb/sie_tb.sv"]
plusargs = ["+test=partition +seed=1 +period_ns=0.943", "+test=recursion +seed=1 +period_ns=0.943", "+test=duplicates +seed=1 +period_ns=0.943", "+test=malformed +seed=1 +period_ns=0.943", "+test=registers +seed=1 +period_ns=0.943", "+test=corereset +seed=1 +period_ns=0.943", "+test=ahbreset +seed=1 +period_ns=0.943", "+test=resets +seed=1 +period_ns=0.943", "+test=scan +seed=1 +period_ns=0.943", "+test=done +seed=2 +period_ns=0.943", "+test=resets +seed=2 +period_ns=0.943"]

# CTRL.START with CTRL.CLEAR at the earliest edges after a job list ends
[[extra_bench]]
top = "start_clear_tb"
files = ["tb/sie_tb_pkg.sv", "tests/start_clear/start_clear_tb.sv"]
plusargs = ["+timing=bus +seed=1", "+timing=read +seed=2 +period_ns=1.25", "+timing=bus +seed=3 +period_ns=0.7", "+timing=read +seed=4", "+timing=read +seed=5 +hclk_ns=3.1"]

# res_tlast low outside result beats from the first core reset on
[[extra_bench]]
top = "result_idle_tb"
files = ["tb/sie_tb_pkg.sv", "tests/result_idle/result_idle_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +period_ns=2.9", "+seed=3 +period_ns=0.7", "+seed=4 +period_ns=10", "+seed=5 +period_ns=0.943"]

# The memory test on the register file model that holds a planted fault: a
# clean test, the meetings with job lists and resets, every fault kind on
# files of each group, and neighbour coupling and decoder faults
[[extra_bench]]
top = "mbist_tb"
files = ["tb/sie_tb_pkg.sv", "tests/mbist/mbist_tb.sv"]
plusargs = ["+test=clean +seed=1 +period_ns=0.943", "+test=meetings +seed=1 +period_ns=0.943", "+test=faults +seed=1 +period_ns=0.943", "+test=faults +seed=2", "+test=coupling +seed=1 +period_ns=0.943", "+test=fault +seed=4 +fault=transition +file=10 +word=77 +bit=40 +value=1"]

# Faults of the project's own checks. Each command checks the built files as
# they stand and keeps make from remaking them, since a copy holds only the
# large built files that its fault needs. The drop check reads a committed
# excerpt of a sign-off report, because a whole run empties its own report
# before the faults are planted.
[[fault]]
name = "scan_record_swap"
build = "python3 tests/faults/swap_scan_flops.py $out/layout/scan_chains.csv 5 100"
command = "make OUT=$out scan-sim-final -o $out/layout/8_final.v -o $out/layout/scan_chains.csv -o $out/layout/spares.csv"
says = "chain 5 position"
needs = ["$out/layout/8_final.v", "$out/layout/scan_chains.csv", "$out/layout/spares.csv"]
release = true

[[fault]]
patch = "tests/faults/result_keep_reset.patch"
command = "make OUT=$out xcheck -o $out/synth/sie.v"
says = "res_tkeep unknown"
needs = ["$out/synth/sie.v"]
release = true

# Lanes 0 and 1 have a branch of their own since release 4.0, so its
# buffer sized down shows as slew at the pins' buffers, before the lead.
[[fault]]
name = "stager_clock_buffer"
build = "make OUT=$out THREADS=2 --eval 'stager-clock-buffer: ; STAGE_IN=$(LAYOUT)/6_cts.odb $(call stage_command,tests/faults/stager_clock_buffer.tcl)' stager-clock-buffer"
command = "make OUT=$out THREADS=2 check-clock -o $out/layout/6_cts.odb -o $out/layout/8_final.odb"
says = "FAIL clock slew is"
needs = ["$out/layout/6_cts.odb", "$out/layout/8_final.odb"]
release = true

[[fault]]
patch = "tests/faults/ir_over_limit.patch"
command = "make OUT=$out check-ir IR_REPORT=tests/cases/ir_report.json"
says = "IR FAIL"

[[fault]]
name = "other_window_peak"
build = "python3 tests/faults/other_window_peak.py build/signoff/sie_set/report.json"
command = "make OUT=$out check-ir IR_REPORT=tests/cases/ir_report.json"
says = "more than the"
needs = ["build/signoff/sie_set/report.json"]

[[fault]]
name = "removed_spare"
build = "make OUT=$out THREADS=2 --eval 'removed-spare: ; STAGE_IN=$(LAYOUT)/8_final.odb SPARE_LIST=$(SPARE_LIST) $(call stage_command,tests/faults/remove_spare.tcl)' removed-spare"
command = "make OUT=$out THREADS=2 check-spares -o $out/layout/8_final.odb -o $out/layout/spares.csv"
says = "is missing"
needs = ["$out/layout/8_final.odb", "$out/layout/spares.csv"]
release = true

[[fault]]
name = "macro_off_edge"
build = "python3 tests/faults/macro_off_edge.py 'gen_probe[1].u_probe_pipeline.gen_bank[2].u_bank.u_macro' 4.32 $out/layout/2_floorplan.def $out/layout/5_place.def"
command = "make OUT=$out check-floorplan -o $out/layout/2_floorplan.def -o $out/layout/5_place.def -o $out/layout/spares.csv"
says = "probe pipeline 1 bank 2 is not against its edge"
needs = ["$out/layout/2_floorplan.def", "$out/layout/5_place.def", "$out/layout/spares.csv"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_buffers.py $out/layout/8_final.v"
command = "make OUT=$out check-cells -o $out/layout/8_final.v"
says = "is over 28%"
needs = ["$out/layout/8_final.v"]

[[fault]]
name = "slow_fast_model"
build = "python3 tests/faults/slow_fast_model.py $out/handoff/sie_func_SS.lib $out/handoff/sie_func_FF.lib"
command = "make OUT=$out check-views HANDOFF_VIEWS="
says = "at FF is not below"
needs = ["$out/layout/8_final.def", "$out/handoff/sie.v", "$out/handoff/sie.spef", "$out/handoff/sie_*.lib"]

[[fault]]
patch = "tests/faults/bridge_raise_early.patch"
command = "make bridge-sim"
says = "BRIDGE FAIL"

# A comparator bit stuck at pass: the memory test bench's fault runs must
# miss the planted faults on that bit and fail.
[[fault]]
patch = "tests/faults/compare_bit_stuck.patch"
command = "make bist-sim"
says = "MBIST FAIL"

# Faults of the stuck-at test checks (plan, Test). The built patterns, fault
# list and netlist are held, so each command judges the planted copy.
[[fault]]
name = "stil_expected_bit"
build = "python3 tests/faults/test_inputs.py flip-bit $out/test/sie.stil"
command = "make OUT=$out patterns-sim PATTERNS_SERIAL=0 PATTERNS_OUT=$out/patterns_fault -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/8_final.v -o $out/layout/scan_chains.csv"
says = "PATTERNS FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/8_final.v", "$out/layout/scan_chains.csv"]

[[fault]]
name = "netlist_stuck_gate"
build = "python3 tests/faults/test_inputs.py plant-netlist $out/layout/8_final.v $out/test/faults.csv"
command = "make OUT=$out patterns-sim PATTERNS_SERIAL=0 PATTERNS_OUT=$out/patterns_fault -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/8_final.v -o $out/layout/scan_chains.csv"
says = "PATTERNS FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/8_final.v", "$out/layout/scan_chains.csv"]

[[fault]]
name = "undetectable_claim"
build = "python3 tests/faults/test_inputs.py claim-undetectable $out/test/faults.csv"
command = "make OUT=$out prove-undetectable UNDETECTABLE_SAMPLE=20"
says = "NOT PROVED"
needs = ["$out/test/faults.csv", "$out/layout/8_final.v"]

[[fault]]
name = "fault_list_short"
build = "python3 tests/faults/test_inputs.py drop-row $out/test/faults.csv"
command = "make OUT=$out check-fault-list -o $out/test/faults.csv -o $out/test/patterns.txt -o $out/test/summary.txt -o $out/test/analysis.txt"
says = "faults listed, expected ids"
needs = ["$out/test/faults.csv", "$out/test/patterns.txt", "$out/test/summary.txt", "$out/test/analysis.txt"]

[[fault]]
name = "planted_bit_moved"
build = "python3 tests/faults/test_inputs.py move-bits $out/test/faults.csv"
command = "make OUT=$out planted-sim PATTERNS_OUT=$out/patterns_fault PLANTED_COVER= PLANTED_COUNT=24 -o $out/test/sie.stil -o $out/test/faults.csv -o $out/layout/8_final.v -o $out/layout/scan_chains.csv"
says = "PLANTED FAIL"
needs = ["$out/test/sie.stil", "$out/test/faults.csv", "$out/layout/8_final.v", "$out/layout/scan_chains.csv"]
release = true
