#!/usr/bin/env bash
# Generates, compiles and runs each protocol model, then once more for each fix and deliberate fault

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
threads=4
time_limit=300

if ! command -v rumur > /dev/null; then
    echo "run_models.sh: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
{
    echo "$(date -u '+%Y-%m-%d %H:%M UTC') $(rumur --version)"
    printf '%-30s %-10s %-8s %10s %8s\n' run expected result states seconds
} > "$summary"

passed=0
failed=0

# run MODEL NAME EXPECTED [SED_SCRIPT [RUMUR_OPTIONS]]
# EXPECTED is "pass", or the message with which the verifier must fail.
run() {
    local model=$1 name=$2 expected=$3 edit=${4:-} options=${5:-}
    local dir=$out/$name
    mkdir -p "$dir"
    sed -e "$edit" "$root/formal/$model.m" > "$dir/$name.m"

    rumur --threads "$threads" --pack-state off --set-capacity 268435456 $options \
        --output "$dir/$name.c" "$dir/$name.m" > "$dir/rumur.log" 2>&1
    cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

    local start=$SECONDS status=0
    timeout "$time_limit" "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))

    local states
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/$name.log" | tail -n 1)

    local result
    if [ "$status" -eq 124 ]; then
        result=timeout
    elif [ "$expected" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/$name.log"; then
            result=pass
        else
            result=error
        fi
    elif [ "$status" -eq 1 ] && grep -qF "$expected" "$dir/$name.log"; then
        result=caught
    else
        result=missed
    fi

    if [ "$result" = pass ] || [ "$result" = caught ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    local expectation=fail
    [ "$expected" = pass ] && expectation=pass
    printf '%-30s %-10s %-8s %10s %8s\n' "$name" "$expectation" "$result" "${states:--}" "$seconds" \
        | tee -a "$summary"
}

# Message model
run tag_messages tag_messages pass
run tag_messages messages_entry_late "stray message completed a command" \
    's/NCQ_ENTRY_WITH_BIT: true/NCQ_ENTRY_WITH_BIT: false/'
run tag_messages messages_no_hold "stray message completed a command" \
    's/HOLD_CROSSING_FRAME: true/HOLD_CROSSING_FRAME: false/'
run tag_messages messages_fault1 "every pool tag has exactly one owner" 's/FAULT: 0;/FAULT: 1;/'
run tag_messages messages_fault2 "stray message completed a command" 's/FAULT: 0;/FAULT: 2;/'
run tag_messages messages_fault3 "apply accepted with a tag outstanding" 's/FAULT: 0;/FAULT: 3;/'
run tag_messages messages_fault4 "NCQ bitmap matches the commands holding NCQ tags" 's/FAULT: 0;/FAULT: 4;/'
run tag_messages messages_fault5 "liveness property" 's/FAULT: 0;/FAULT: 5;/'

# Pipeline model. Liveness is proved at two tags and one record, and at three
# tags without the stray.
small='s/DEPTH: 3;/DEPTH: 2;/; s/RECORDS: 2;/RECORDS: 1;/; s/CHECK_LIVENESS: false;/CHECK_LIVENESS: true;/'
run tag_pipeline tag_pipeline pass
run tag_pipeline pipeline_liveness pass "$small"
run tag_pipeline pipeline_liveness_no_stray pass \
    's/STRAY_LIMIT: 1;/STRAY_LIMIT: 0;/; s/CHECK_LIVENESS: false;/CHECK_LIVENESS: true;/'
run tag_pipeline pipeline_no_mark "stray message completed a command" \
    's/MARK_CROSSING_FRAME: true/MARK_CROSSING_FRAME: false/'
run tag_pipeline pipeline_no_offer_hold "a record is free for every offer" \
    's/HOLD_ON_FULL_RECORDS: true/HOLD_ON_FULL_RECORDS: false/'
run tag_pipeline pipeline_outstanding_at_offer "stray message completed a command" \
    's/OUTSTANDING_FROM_REPORT: true/OUTSTANDING_FROM_REPORT: false/'
run tag_pipeline pipeline_no_forward "stray message completed a command" \
    's/FORWARD_NEW_ENTRY: true/FORWARD_NEW_ENTRY: false/'
run tag_pipeline pipeline_forward_late "stray message completed a command" \
    's/FORWARD_FROM_GRANT: true/FORWARD_FROM_GRANT: false/'
run tag_pipeline pipeline_release_fifo "release FIFO overflow" \
    's/STALL_ON_FULL_RELEASE_FIFO: true/STALL_ON_FULL_RELEASE_FIFO: false/; s/RELEASE_FIFO_DEPTH: 2;/RELEASE_FIFO_DEPTH: 1;/'
run tag_pipeline pipeline_fault1 "free count never runs ahead of the free list" 's/FAULT: 0;/FAULT: 1;/'
run tag_pipeline pipeline_fault2 "NCQ bitmap matches the owned tags" 's/FAULT: 0;/FAULT: 2;/'
run tag_pipeline pipeline_fault3 "stray message completed a command" 's/FAULT: 0;/FAULT: 3;/'
run tag_pipeline pipeline_fault4 "genuine message dropped" 's/FAULT: 0;/FAULT: 4;/'
run tag_pipeline pipeline_fault5 "marks name records in use" 's/FAULT: 0;/FAULT: 5;/'
run tag_pipeline pipeline_fault6 "deadlock" "s/FAULT: 0;/FAULT: 6;/; $small"
run tag_pipeline pipeline_fault6_liveness "liveness property" "s/FAULT: 0;/FAULT: 6;/; $small" \
    "--deadlock-detection off"

echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
