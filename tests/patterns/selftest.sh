#!/bin/bash
# Usage: selftest.sh OUT STIL CHAINS SAMPLE SIMULATE
# SIMULATE is the simulator's command line for patterns_tb, up to its plusargs.
set -uo pipefail

out=$1
stil=$2
chains=$3
sample=$4
simulate=$5
mkdir -p "$out"
failed=0

fail() {
    echo "SELFTEST: $1"
    failed=1
}

# one wrong expected bit in a pattern run in series (the chain test) and one
# in a pattern loaded directly
python3 tests/patterns/bench.py flip --stil "$stil" --chains "$chains" --output "$out/flip_0.stil" \
    --pattern 0 --chain 2 > "$out/flipped.txt" || exit 1
python3 tests/patterns/bench.py flip --stil "$out/flip_0.stil" --chains "$chains" --output "$out/flipped.stil" \
    --pattern 1 --chain 5 --shift 100 >> "$out/flipped.txt" || exit 1
rm -f "$out/flip_0.stil"
python3 tests/patterns/bench.py patterns --stil "$out/flipped.stil" --chains "$chains" --output "$out/flipped_run.txt" \
    --select 0,1,last --serial-sample 0 || exit 1
$simulate +patterns="$out/flipped_run.txt" > "$out/flipped.log" 2>&1
status=$?
[ $status -ne 0 ] || fail "the bench passed a STIL with two wrong expected bits"
grep -q 'PATTERNS FAIL' "$out/flipped.log" || fail "no PATTERNS FAIL line in $out/flipped.log"
[ "$(grep -c '^MISMATCH' "$out/flipped.log")" -eq 2 ] || fail "expected exactly two MISMATCH lines in $out/flipped.log"
while read -r _ where; do
    bit=${where% (*}
    grep -q "^MISMATCH $bit (" "$out/flipped.log" || fail "the flipped bit ($bit) is not reported"
    echo "flipped $bit: $(grep "^MISMATCH $bit (" "$out/flipped.log")"
done < "$out/flipped.txt"

# one macro written in scan mode, in a pattern that is otherwise right
python3 tests/patterns/bench.py patterns --stil "$stil" --chains "$chains" --output "$out/macro_run.txt" \
    --select 1 --serial-sample 0 || exit 1
$simulate +patterns="$out/macro_run.txt" +macro_write > "$out/macro_write.log" 2>&1
status=$?
[ $status -ne 0 ] || fail "the bench passed a run that writes a macro"
grep -q 'PATTERNS FAIL: 0 wrong or unknown bits, 0 serial/direct differences, [1-9][0-9]* macro writes' \
    "$out/macro_write.log" || fail "the macro write is not the one failure in $out/macro_write.log"
echo "macro written: $(grep '^[0-9]* macro write edges' "$out/macro_write.log")"

# a chain test fault, a capture fault and a pattern-shift fault, each with its
# named bit and with a wrong one, of which exactly the wrong ones must go
# undetected
python3 tests/patterns/bench.py planted --stil "$stil" --chains "$chains" --faults "$sample" --selftest \
    --patterns-out "$out/misnamed_patterns.txt" --faults-out "$out/misnamed_faults.txt" > "$out/misnamed.txt" || exit 1
$simulate +mode=planted +patterns="$out/misnamed_patterns.txt" +faults="$out/misnamed_faults.txt" \
    > "$out/misnamed.log" 2>&1
status=$?
[ $status -ne 0 ] || fail "the bench passed faults with wrong named bits"
grep -q 'PLANTED FAIL' "$out/misnamed.log" || fail "no PLANTED FAIL line in $out/misnamed.log"
picked=$(grep -c '^misnamed:' "$out/misnamed.txt")
grep -q "^$picked of $((2 * picked)) planted faults detected" "$out/misnamed.log" \
    || fail "the right named bits were not all detected"
while read -r label _ fault kind _ pattern _ chain _ shift; do
    [ "$label" = "misnamed:" ] || continue
    line="fault $fault $kind pattern $pattern chain $chain shift $shift: NOT DETECTED"
    grep -q "^$line" "$out/misnamed.log" || fail "fault $fault at chain $chain shift $shift is not reported"
    echo "misnamed $(grep "^$line" "$out/misnamed.log")"
done < "$out/misnamed.txt"

if [ $failed -ne 0 ]; then
    echo "PATTERNS SELFTEST FAIL"
    exit 1
fi
echo "PATTERNS SELFTEST PASS"
