#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
threads=$4
shift 4
rtl=("$@")

# The checker refuses inputs in its working folder or behind a symbolic
# link, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/reference" "$work/netlist" "$work/hints"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$(realpath "$stages")" "$work/hints"

libs=()
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")

# scan outputs exist only once the chains are stitched, so both sides lose them
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top sie "${lib_words[@]}" --remove-port scan_out --findings "$work/reference/findings.txt" \
    -o "$work/reference/sie.v" "${rtl[@]}"
python3 - "$netlist" "$work/netlist/sie.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/sie.v', 'reference/sie.v.boxes']
  - ['netlist/sie.v', 'reference/sie.v.boxes']
verilog_design1_top: 'sie'
verilog_design2_top: 'sie'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
reset: {rst_core_n: 0, hresetn: 0}
reset_cycles: 8
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'FILLER*', 'DECAP*']
hints: ['hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 600
EOF

cd "$work"
eqcheck --config job.yaml
