#!/bin/bash
set -uo pipefail
cases=$1
out=$2
shift 2
failed=0

while read -r name faults says; do
  log=$out/$name.log
  python3 scripts/prove_undetectable.py "$@" --faults $cases/$faults --sample 1000 \
    --work $out/$name --csv $out/$name.csv > $log 2>&1
  status=$?

  if [ "$says" = - ]; then
    if [ $status -eq 0 ] && grep -q '^UNDETECTABLE PASS$' $log; then
      echo "case $name: $(grep -E '^[0-9]+ of [0-9]+ proved' $log)"
    else
      echo "case $name: expected to pass, exit $status"
      grep '^NOT PROVED' $log | head -n 5
      tail -n 3 $log
      failed=1
    fi
  elif [ $status -ne 0 ] && [ "$(grep -c '^NOT PROVED: ' $log)" -eq 1 ] && grep '^NOT PROVED: ' $log | grep -qF -- "$says"; then
    echo "case $name: $(grep '^NOT PROVED: ' $log)"
  else
    echo "case $name: expected exactly NOT PROVED: $says, exit $status"
    grep '^NOT PROVED' $log | head -n 5
    tail -n 3 $log
    failed=1
  fi
done < <(tail -n +2 $cases/cases.txt)

exit $failed
