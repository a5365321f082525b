#!/bin/sh
# Adds up the closing lines of several simulations of one check. A run also fails when its exit status, kept
# beside the log in NAME.status, is not 0, when the simulator reported a failed assertion or an error, or when
# it left no closing line. SIMULATION_ERRORS and SIMULATION_DETAIL are the simulator's own line patterns.

name=$1
shift
if [ -z "$SIMULATION_ERRORS" ] || [ -z "$SIMULATION_DETAIL" ]; then
  echo "FAIL: $name: the simulator's error lines are not known, so no log can be read"
  exit 1
fi

passed=0
failed=0
runs_failed=0
for log in "$@"; do
  echo "== $log"
  if [ ! -s "$log" ]; then
    echo "FAIL: $log is missing or empty"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  run_failed=0

  # The testbench's own lines, then each distinct error with its count
  grep -v -E "$SIMULATION_ERRORS|$SIMULATION_DETAIL" "$log" | tail -n 20
  grep -E "$SIMULATION_ERRORS" "$log" \
    | awk '{ if (count[$0]++ == 0) order[++lines] = $0 } END { for (i = 1; i <= lines && i <= 10; i++) printf "%7d  %s\n", count[order[i]], order[i] }'

  # Exit status
  status=$(cat "${log%.log}.status" 2>/dev/null)
  case $status in
    0) ;;
    "") echo "FAIL: $log has no exit status beside it"; run_failed=1 ;;
    124) echo "FAIL: $log: the simulation was stopped at its time limit"; run_failed=1 ;;
    *) echo "FAIL: $log: the simulator exited with status $status"; run_failed=1 ;;
  esac

  # Failed assertions, $error and $fatal
  errors=$(grep -c -E "$SIMULATION_ERRORS" "$log")
  if [ "$errors" -gt 0 ]; then
    first=$(grep -m 1 -A 1 -E "$SIMULATION_ERRORS" "$log" | tr -s ' \n' '  ' | sed 's/ $//')
    echo "FAIL: $log: $errors error lines, the first: $first"
    run_failed=1
  fi

  # Closing line
  line=$(grep -E '[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL: $log has no closing line"
    run_failed=1
  else
    passed=$((passed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed$/\1/')))
    failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed$/\2/')))
  fi
  runs_failed=$((runs_failed + run_failed))
done

echo "$name: $passed passed, $failed failed, $runs_failed of $# runs failed"
[ "$failed" -eq 0 ] && [ "$runs_failed" -eq 0 ]
