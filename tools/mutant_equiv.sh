#!/bin/bash
set -euo pipefail

# work folder, value of the stuck term, threads, budget in seconds, and the
# partition and slot whose clock gate enable is mutated
work=$1
value=$2
threads=$3
budget=$4
partition=${5:-31}
slot=${6:-2}

mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/golden" "$work/candidate" "$work/mutant" "$work/synth"
mkdir -p "$work/golden" "$work/candidate" "$work/mutant" "$work/synth"

sed "/staged_count\[p\] == 2'(k)/s/(partition == PART_BITS'(p))/((p == $partition \&\& k == $slot) ? 1'b$value : (partition == PART_BITS'(p)))/" \
    rtl/sie_stager_lane.sv > "$work/mutant/sie_stager_lane.sv"
changed=$(diff rtl/sie_stager_lane.sv "$work/mutant/sie_stager_lane.sv" | grep -c '^>' || true)
[ "$changed" = 1 ] || { echo "the mutation changed $changed lines, not 1"; exit 1; }

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$platform/asap7sc7p5t_$group")
    done
done
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# original lane as the reference
gatesyn ref --top stager_lane_env "${lib_words[@]}" --blackbox regfile_pins -o "$work/golden/lane.v" \
    rtl/sie_pkg.sv rtl/sie_clock_gate.sv tests/mutants/regfile_pins.sv rtl/sie_sram_2p.sv rtl/sie_mbist_compare.sv rtl/sie_stager_lane.sv \
    tests/mutants/stager_lane_env.sv > "$work/golden/ref.log" 2>&1

# mutated lane as a netlist, registers kept as written
cat > "$work/synth/clock.sdc" <<'EOF'
create_clock -name clk -period 943 [get_ports clk]
EOF
cat > "$work/synth/synth.tcl" <<EOF
foreach lib {${libs[*]}} {
    read_liberty \$lib
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
read_rtl -top stager_lane_env -ignore_assertions -blackbox regfile_pins \
    $root/rtl/sie_pkg.sv $root/rtl/sie_clock_gate.sv $root/tests/mutants/regfile_pins.sv $root/rtl/sie_sram_2p.sv \
    $root/rtl/sie_mbist_compare.sv $work/mutant/sie_stager_lane.sv $root/tests/mutants/stager_lane_env.sv
read_sdc $work/synth/clock.sdc
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize
write_netlist $work/candidate/lane.v
EOF
gatesyn "$work/synth/synth.tcl" > "$work/synth/synth.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['golden/lane.v', 'golden/lane.v.boxes']
  - ['candidate/lane.v', 'golden/lane.v.boxes']
verilog_design1_top: 'stager_lane_env'
verilog_design2_top: 'stager_lane_env'
liberty_files: [${quoted%, }]
mode: reset
registers: free
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {core_reset: 1}
reset_cycles: 2
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
threads: $threads
budget_wall_s: $budget
EOF

cd "$work"
eqcheck --config job.yaml
