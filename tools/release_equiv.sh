#!/bin/bash
set -uo pipefail

# work folder, reference and candidate source roots (each with its
# design.json), threads, budget in seconds
work=$1
reference=$2
candidate=$3
threads=$4
budget=$5

# Exit 0 equivalent, 1 a difference, 2 no answer, 3 the check could not run.
# eqcheck's own refusals (3 to 5) and a crash all become 3.
could_not_run() {
    echo "eqcheck: could not run: $1"
    exit 3
}

for command in gatesyn eqcheck python3 timeout; do
    command -v $command > /dev/null || could_not_run "missing $command"
done

design_files() {
    python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$1"
}

mkdir -p "$work"
work=$(realpath "$work")
reference=$(realpath "$reference")
candidate=$(realpath "$candidate")
rm -rf "$work/golden" "$work/candidate" "$work/hints" "$work/synth"
mkdir -p "$work/golden" "$work/candidate" "$work/synth"

libs=()
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# earlier release as the golden
timeout 600 gatesyn ref --top sie "${lib_words[@]}" --threads "$threads" --findings "$work/golden/findings.txt" \
    -o "$work/golden/sie.v" $(design_files "$reference") > "$work/golden/ref.log" 2>&1 \
    || could_not_run "the reference of $reference was not written (golden/ref.log)"

# candidate RTL as a netlist with its registers and clock gates as written
cat > "$work/synth/synth.tcl" <<EOF
foreach lib {${libs[*]}} {
    read_liberty \$lib
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
read_rtl -top sie -ignore_assertions $(design_files "$candidate")
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize -stages $work/synth/stages
write_netlist $work/candidate/sie.v
EOF
timeout 600 gatesyn "$work/synth/synth.tcl" > "$work/synth/synth.log" 2>&1 \
    || could_not_run "synthesis of $candidate failed (synth/synth.log)"
cp -r "$work/synth/stages" "$work/hints"

# Function mode: both scan controls held low and each library clock gate read
# as the enable that it is. The golden's one x (a read of the pass
# controller's decision table past its three levels) may take any value.
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['golden/sie.v', 'golden/sie.v.boxes']
  - ['candidate/sie.v', 'golden/sie.v.boxes']
verilog_design1_top: 'sie'
verilog_design2_top: 'sie'
liberty_files: [${quoted%, }]
mode: reset
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk_core', 'hclk']
control_rule: off
reset: {rst_core_n: 0, hresetn: 0}
reset_cycles: 8
constants: {scan_en: 0, scan_mode: 0}
hints: ['hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

# a hang past the budget counts as a check that could not run
cd "$work"
timeout $(( budget + 120 )) eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -a -m1 'Verdict:' run.log | sed 's/.*Verdict: //' | cut -c1-1000)
echo "eqcheck: ${verdict:-no verdict line, exit $status}"
if [ $status = 1 ]; then
    python3 - report.json <<'REPORT' || true
import json
import sys

report = json.load(open(sys.argv[1]))
for reason in report.get("reasons", []):
    print("eqcheck: %s %s" % (reason.get("code", ""), ", ".join(str(item) for item in reason.get("objects", [])[:8]))[:240])
REPORT
fi
case $status in
    0|1|2) exit $status ;;
    *) exit 3 ;;
esac
