#!/bin/bash
# Check the cache protocol models with rumur and run their variants
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
mkdir -p "$work"
failures=0
threads=${THREADS:-4}

# run NAME MODEL RUMUR_OPTIONS EXPECTED [SED_EXPRESSION...]
# EXPECTED is "pass" or the message of a check that must fail.
run() {
    local name=$1 model=$2 options=$3 expected=$4
    shift 4
    local source=$work/$name.m
    local log=$work/$name.log
    local edits=(-e '')
    local expression
    for expression in "$@"; do
        edits+=(-e "$expression")
    done
    sed "${edits[@]}" "$root/model/$model" > "$source"
    if [ "$#" -gt 0 ] && cmp -s "$source" "$root/model/$model"; then
        echo "$name: variant edit matched nothing"
        failures=$((failures + 1))
        return
    fi

    if ! rumur $options --output "$work/$name.c" "$source" > "$work/$name.rumur" 2>&1 ||
       ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread 2> "$work/$name.gcc"; then
        echo "$name: build failed, see $work/$name.rumur and $work/$name.gcc"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS
    timeout 300 "$work/$name" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -d ' \t' | sed 's/states//')

    if [ "$status" -eq 124 ]; then
        echo "$name: unfinished after 300 s"
        failures=$((failures + 1))
    elif [ "$expected" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "$name: pass, ${states:-?} states in ${seconds} s"
        else
            echo "$name: FAIL (exit $status), see $log"
            grep -m 2 -A 1 'error trace for\|violated\|deadlock' "$log"
            failures=$((failures + 1))
        fi
    elif [ "$status" -ne 0 ] && grep -q "$expected" "$log"; then
        echo "$name: fails as expected ($expected), ${states:-?} states in ${seconds} s"
    else
        echo "$name: expected to fail with \"$expected\" but exit $status, see $log"
        failures=$((failures + 1))
    fi
}

# Specified protocol
run cache_messages cache_messages.m "--threads $threads" pass
run cache_messages_depth3 cache_messages.m "--threads $threads" pass \
    's/^  OUT_DEPTH: 2;/  OUT_DEPTH: 3;/' '/^-- Progress$/,$d'
run lookup_pipeline lookup_pipeline.m "--threads $threads" pass

# One rule removed while the other still holds, which must still pass
run messages_no_bypass cache_messages.m "--threads $threads" pass \
    's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/'
run messages_no_latest cache_messages.m "--threads $threads" pass \
    's/^  LATEST_RULE: true;/  LATEST_RULE: false;/'
run pipeline_no_bypass lookup_pipeline.m "--threads $threads" pass \
    's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/'

# Broken variants, on one thread so that the first trace is a shortest one.
# The early validation also breaks the valid-tag check first, so more errors
# are collected to reach the hit check.
run messages_no_guard cache_messages.m "--threads 1" \
    'refill write to a slot that a solve reads' \
    's/^  GUARD_WAITS: true;/  GUARD_WAITS: false;/'
run messages_early_validate cache_messages.m "--threads 1 --max-errors 20" \
    'hit on a slot that is not completely written' \
    's/^  VALIDATE_AFTER_WRITES: true;/  VALIDATE_AFTER_WRITES: false;/'
run messages_early_ready cache_messages.m "--threads 1" \
    'refill write to a slot that a solve reads' \
    's/^  READY_AFTER_WRITES: true;/  READY_AFTER_WRITES: false;/'
run messages_no_drain cache_messages.m "--threads 1" \
    'refill write to a slot that a solve reads' \
    's/^  FALLBACK_DRAINS: true;/  FALLBACK_DRAINS: false;/'
run messages_no_discard cache_messages.m "--threads 1" \
    'hit on an inverse built through a non-positive pivot' \
    's/^  DISCARD_FAULTED: true;/  DISCARD_FAULTED: false;/'
run messages_no_bypass_no_latest cache_messages.m "--threads 1" \
    'no state in both ways' \
    's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/' \
    's/^  LATEST_RULE: true;/  LATEST_RULE: false;/'
run pipeline_no_bypass_no_latest lookup_pipeline.m "--threads 1" \
    'no state in both ways' \
    's/^  COMPARE_BYPASS: true;/  COMPARE_BYPASS: false;/' \
    's/^  LATEST_RULE: true;/  LATEST_RULE: false;/'
run pipeline_no_latest lookup_pipeline.m "--threads 1" \
    'no state in both ways' \
    's/^  LATEST_RULE: true;/  LATEST_RULE: false;/'
run pipeline_bypass_any_set lookup_pipeline.m "--threads 1" \
    'no state in both ways' \
    's/^  BYPASS_CHECKS_SET: true;/  BYPASS_CHECKS_SET: false;/'
run pipeline_hit_lru_wins lookup_pipeline.m "--threads 1" \
    'LRU names the way just validated' \
    's/^  VALIDATION_LRU_WINS: true;/  VALIDATION_LRU_WINS: false;/'

if [ "$failures" -ne 0 ]; then
    echo "$failures model run(s) failed"
    exit 1
fi
echo "all model runs as expected"
