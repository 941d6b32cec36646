#!/bin/bash
set -uo pipefail
cases=$1
out=$2
read_command=$3
check_command=$4
failed=0

while read -r name layout list used says; do
  log=$out/$name.log
  if ! CASE_DEF=$cases/$layout CASE_DB=$out/$name.odb $read_command > $log 2>&1; then
    echo "case $name: cannot read $cases/$layout"
    tail -n 3 $log
    failed=1
    continue
  fi
  used_list=
  if [ "$used" != - ]; then
    used_list=$cases/$used
  fi
  STAGE_IN=$out/$name.odb SPARE_LIST=$cases/$list SPARE_USED=$used_list SPARE_ISLANDS=$cases/islands.csv \
    SPARE_MIX=$cases/mix.csv $check_command >> $log 2>&1
  status=$?

  if [ "$says" = - ]; then
    if [ $status -eq 0 ] && grep -q '^spares: ' $log; then
      echo "case $name: $(grep '^spares: ' $log)"
    else
      echo "case $name: expected to pass, exit $status"
      grep '^FAIL\|^Error' $log | head -n 5
      failed=1
    fi
  elif [ $status -ne 0 ] && grep '^FAIL ' $log | grep -qF -- "$says"; then
    echo "case $name: $(grep '^FAIL ' $log | grep -F -- "$says" | head -n 1) ($(grep -c '^FAIL ' $log) in all)"
  else
    echo "case $name: expected FAIL $says, exit $status"
    grep '^FAIL\|^Error' $log | head -n 5
    failed=1
  fi
done < <(tail -n +2 $cases/cases.txt)

exit $failed
