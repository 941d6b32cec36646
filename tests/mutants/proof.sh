#!/bin/bash
set -euo pipefail

out=$1
shift
rtl=("$@")

for file in rtl/sie_pkg.sv rtl/sie_clock_gate.sv rtl/sie_sram_2p.sv rtl/sie_stager_lane.sv rtl/sie_input.sv \
            sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
            tests/mutants/stager_lane_miter.sv tests/mutants/regfile_shared.sv tests/mutants/take_check.sv; do
    test -f "$file" || { echo "missing: $file"; exit 1; }
done
for command in sby yosys yosys-smtbmc yices-smt2; do
    command -v $command > /dev/null || { echo "missing: $command"; exit 1; }
done

mkdir -p "$out"
out=$(realpath "$out")
root=$(pwd)
summary=$out/summary.txt
: > "$summary"
{ yosys -V; echo "sby $(sby --version 2>&1 | head -n 1)"; } >> "$summary"

# Mutant 93 and 94 of the sign-off: the partition term of the address slot
# enable stuck at a value, in a copy of the lane module under another name.
mutate() {
    local value=$1 folder=$2
    mkdir -p "$folder"
    sed -e 's/^module sie_stager_lane$/module sie_stager_lane_mutant/' \
        -e "s/if (partition == PART_BITS'(p) \&\& staged_count\[p\] == 2'(k)) begin/if (1'b$value \&\& staged_count[p] == 2'(k)) begin/" \
        rtl/sie_stager_lane.sv > "$folder/sie_stager_lane_mutant.sv"
    local changed
    changed=$(diff rtl/sie_stager_lane.sv "$folder/sie_stager_lane_mutant.sv" | grep -c '^>' || true)
    if [ "$changed" != 2 ]; then
        echo "the mutation changed $changed lines of rtl/sie_stager_lane.sv, not 2"
        exit 1
    fi
}

# job name, mode, depth, mutant folder, extra read options
write_job() {
    local name=$1 mode=$2 depth=$3 folder=$4 options=$5
    cat > "$out/$name.sby" <<EOF
[options]
mode $mode
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang $options --top stager_lane_miter sie_pkg.sv ICGx1_ASAP7_75t_L.sv sie_clock_gate.sv regfile_shared.sv sie_sram_2p.sv sie_stager_lane.sv sie_stager_lane_mutant.sv stager_lane_miter.sv
prep -top stager_lane_miter

[files]
$root/rtl/sie_pkg.sv
$root/sim/ICGx1_ASAP7_75t_L.sv
$root/rtl/sie_clock_gate.sv
$root/tests/mutants/regfile_shared.sv
$root/rtl/sie_sram_2p.sv
$root/rtl/sie_stager_lane.sv
$folder/sie_stager_lane_mutant.sv
$root/tests/mutants/stager_lane_miter.sv
EOF
}

# job name, expected status, what it shows
run_job() {
    local name=$1 expected=$2 claim=$3 status
    rm -rf "${out:?}/$name"
    (cd "$out" && sby -f "$name.sby") > "$out/$name.log" 2>&1 || true
    status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$out/$name.log" | tail -n 1)
    echo "$name: $status (expected $expected): $claim" | tee -a "$summary"
    grep -E 'summary: (engine|successful|counterexample|  failed|  reached|  unreached)' "$out/$name.log" \
        | sed 's/^SBY [0-9:]* \[[a-z_0-9]*\] /    /' >> "$summary" || true
    [ "$status" = "$expected" ]
}

mutate 1 "$out/stuck1"
mutate 0 "$out/stuck0"

write_job stuck1_prove prove 4 "$out/stuck1" ""
write_job stuck1_cover cover 40 "$out/stuck1" ""
write_job stuck0_prove prove 4 "$out/stuck0" ""
write_job stuck0_ports bmc 40 "$out/stuck0" "-D PORTS_ONLY"

failed=0
run_job stuck1_prove PASS "stuck at 1 is equivalent at the lane's ports after reset, by induction" || failed=1
run_job stuck1_cover PASS "the miter reaches a group leaving while the next is read" || failed=1
run_job stuck0_prove FAIL "the same proof fails when the term is stuck at 0" || failed=1
run_job stuck0_ports FAIL "stuck at 0 differs at the ports or the register file's pins" || failed=1

# The miter gates each take with the lane's own ready. At the top every lane
# must see that, in every state, and the check must fail without the gating.
take_check() {
    local name=$1 input=$2 expected=$3
    local files=()
    for file in "${rtl[@]}"; do
        if [ "$file" = rtl/sie_input.sv ]; then
            files+=("$input")
        else
            files+=("$root/$file")
        fi
    done
    local status=FAIL
    if yosys -q -l "$out/$name.log" -p "read_slang --ignore-assertions --top take_check ${files[*]} \
            $root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeregfile_128x64.sv $root/tests/mutants/take_check.sv; \
            prep -top take_check; flatten; memory_map; clk2fflogic; opt_clean; \
            sat -seq 1 -prove ready_when_taken 4'b1111 -verify" > /dev/null 2>&1; then
        status=PASS
    fi
    grep -q 'SAT proof finished' "$out/$name.log" \
        || { echo "$name: the check did not run, see $out/$name.log" | tee -a "$summary"; return 1; }
    echo "$name: $status (expected $expected)" | tee -a "$summary"
    [ "$status" = "$expected" ]
}

sed 's/assign stager_take = partition_pass & hash_stage_valid & stager_ready;/assign stager_take = partition_pass \& hash_stage_valid;/' \
    rtl/sie_input.sv > "$out/sie_input_ungated.sv"
cmp -s rtl/sie_input.sv "$out/sie_input_ungated.sv" && { echo "the take in rtl/sie_input.sv was not found"; exit 1; }

take_check take_ready "$root/rtl/sie_input.sv" PASS || failed=1
take_check take_ready_ungated "$out/sie_input_ungated.sv" FAIL || failed=1

if [ $failed != 0 ]; then
    echo "mutant proof: FAIL, see $summary"
    exit 1
fi
echo "mutant proof: PASS"
