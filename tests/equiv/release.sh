#!/bin/bash
set -uo pipefail

# work folder, reference and candidate source roots (each with its
# design.json), threads, the equivalence checker's budget in seconds, and the
# name of the comparison for the result line
work=$1
reference=$2
candidate=$3
threads=$4
budget=$5
label=$6

start=$(date +%s)
mkdir -p "$work"

verdict() {
    echo "EQUIV_RELEASE $1: $label, $2 ($(( $(date +%s) - start )) s)"
    [ "$1" = PASS ]
    exit $?
}

# equivalence checker first
bash tools/release_equiv.sh "$work/checker" "$reference" "$candidate" "$threads" "$budget"
case $? in
    0) verdict PASS "proved by the equivalence checker" ;;
    1) verdict FAIL "the equivalence checker found a difference" ;;
    2) echo "the equivalence checker gave no answer in $budget s; the register-matched proof with Yosys and ABC decides" ;;
    *) verdict FAIL "the equivalence checker could not run" ;;
esac

for command in yosys yosys-abc python3 timeout; do
    command -v $command > /dev/null || verdict FAIL "missing $command"
done

# ABC can hang where TMPDIR is long
export TMPDIR=/tmp

# flat netlists with the kit's clock gate and register file as boxes
elaborate() {
    local side=$1
    local root=$2
    local files
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root") || return 1
    timeout 600 yosys -q -l "$work/$side.log" -p "read_slang --ignore-assertions $files tests/equiv/boxes.sv --top sie; hierarchy -top sie; proc; flatten; memory_map; opt_clean; dffunmap; write_json $work/$side.json" > /dev/null 2>&1
}

elaborate reference "$reference" &
reference_job=$!
elaborate candidate "$candidate" &
candidate_job=$!
wait $reference_job || verdict FAIL "the reference RTL was not read ($work/reference.log)"
wait $candidate_job || verdict FAIL "the candidate RTL was not read ($work/candidate.log)"

# gates as enables, registers paired by name and cut
if ! timeout 600 python3 tests/equiv/cut_designs.py "$work/reference.json" "$work/candidate.json" "$work" > "$work/pairs.log" 2>&1; then
    cut -c1-240 "$work/pairs.log" | tail -n 30
    verdict FAIL "the registers do not pair one to one, so the proof cannot run"
fi
cat "$work/pairs.log"

for side in reference candidate; do
    timeout 600 yosys -q -l "$work/${side}_blif.log" -p "read_json $work/${side}_cut.json; hierarchy -top sie; techmap; setundef -undriven -zero; setundef -zero; opt_clean; write_blif $work/$side.blif" > /dev/null 2>&1 &
done
wait -n || verdict FAIL "a cut netlist was not written"
wait -n || verdict FAIL "a cut netlist was not written"

# combinational check of every register pin, macro pin and output, matched by name
timeout 900 yosys-abc -c "cec -T 600 -C 100000 $work/reference.blif $work/candidate.blif" > "$work/cec.log" 2>&1
status=$?
grep -a 'Networks are\|Verification failed\|^Output ' "$work/cec.log" | cut -c1-240 | head -n 8
if [ $status != 0 ]; then
    verdict FAIL "ABC stopped with exit $status"
elif grep -aq 'NOT EQUIVALENT\|Verification failed' "$work/cec.log"; then
    verdict FAIL "difference found by ABC"
elif grep -aq 'Networks are equivalent' "$work/cec.log"; then
    verdict PASS "every register pin, macro pin and output proved by ABC, registers paired one to one"
else
    verdict FAIL "ABC gave no answer"
fi
