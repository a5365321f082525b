#!/bin/sh
# Adds up the closing lines of several runs of one check; a run without one counts as failed

name=$1
shift
passed=0
failed=0
for log in "$@"; do
  echo "== $log"
  grep -v '^\s*Time:' "$log" 2>/dev/null | tail -n 20
  line=$(grep -E '[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL: $log has no closing line"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed$/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed$/\2/')))
done
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
