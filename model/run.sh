#!/bin/sh
set -u

build=build/model
threads=${MODEL_THREADS:-2}
failures=0

if [ ! -f model/credit_loop.m ] || [ ! -f model/buffer_pipeline.m ]; then
    echo "model: run from the repository root" >&2
    exit 2
fi
if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found" >&2
    exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "model: cc not found" >&2
    exit 2
fi
mkdir -p "$build" || exit 2

# RUN ONE CONFIGURATION
# Usage: check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or an extended regular expression that the message of the
# first failure must match.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3
    source=$build/$name.m
    log=$build/$name.log

    cp "model/$model.m" "$source" || return 1
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        sed "s/^  $constant: [^;]*;/  $constant: $value;/" "$source" > "$source.tmp" &&
            mv "$source.tmp" "$source"
        if ! grep -q "^  $constant: $value;" "$source"; then
            echo "$name: constant $constant not found in model/$model.m" >&2
            return 1
        fi
    done

    if ! rumur --quiet --threads "$threads" --deadlock-detection off \
            --output "$build/$name.c" "$source"; then
        echo "$name: rumur failed" >&2
        return 1
    fi
    if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
        echo "$name: compile failed" >&2
        return 1
    fi

    start=$(date +%s)
    "$build/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    verdict=$(grep -v '^[[:space:]]*$' "$log" | grep -A 1 '^Status:' | tail -n 1 | sed 's/^[[:space:]]*//')
    found=$(sed -n -e 's/^[[:space:]]*Assertion failed: [^ ]*: //p' \
        -e 's/^[[:space:]]*invariant "\(.*\)" failed/\1/p' \
        -e 's/^[[:space:]]*liveness property "\(.*\)" violated.*/\1/p' \
        -e 's/^[[:space:]]*cover "\(.*\)" not hit/cover \1 not hit/p' "$log" | head -n 1)

    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && [ "$verdict" = "No error found." ]; then
            echo "PASS  $name  ${states:-?} states  ${seconds} s"
            return 0
        fi
        echo "FAIL  $name  exit $status, ${found:-${verdict:-no status}}"
        return 1
    fi

    if [ "$status" -ne 0 ] && [ -n "$found" ] && echo "$found" | grep -Eqx "$expect"; then
        echo "PASS  $name  fails as expected: $found  ${states:-?} states"
        return 0
    fi
    echo "FAIL  $name  expected a failure matching \"$expect\", exit $status, ${found:-${verdict:-no status}}"
    return 1
}

# CREDIT LOOP
check credit_loop credit_loop pass || failures=$((failures + 1))
check credit_loop_in_flight_load credit_loop pass \
    RELOAD_LOAD=LOAD_LIMIT_LESS_IN_FLIGHT || failures=$((failures + 1))
check credit_loop_load_limit credit_loop \
    "credit return finds the count at its limit|credit overrun" \
    RELOAD_LOAD=LOAD_LIMIT || failures=$((failures + 1))
check credit_loop_capped credit_loop "credit overrun" \
    RELOAD_LOAD=LOAD_LIMIT RETURN_AT_LIMIT_FAILS=false || failures=$((failures + 1))
check credit_loop_unguarded credit_loop "credit overrun" \
    RELOAD_LOAD=LOAD_LIMIT RELOAD_GUARD=GUARD_NONE RETURN_AT_LIMIT_FAILS=false || failures=$((failures + 1))
check credit_loop_delta_unguarded credit_loop pass \
    RELOAD_GUARD=GUARD_NONE || failures=$((failures + 1))
check credit_loop_ungated credit_loop \
    "head read returns a stale head|at most one context per queue" \
    PICK_GATED=false || failures=$((failures + 1))

# BUFFER MANAGER PIPELINE
check buffer_pipeline buffer_pipeline pass || failures=$((failures + 1))
check buffer_pipeline_drain_at_start buffer_pipeline \
    "head read (returns an unwritten head|points to a free row|returns a head other than the picked packet)" \
    SAME_CYCLE_DRAIN=DRAIN_START_OF_CYCLE || failures=$((failures + 1))
check buffer_pipeline_ready_lag buffer_pipeline \
    "pick of a queue without a waiting packet|head read .*" \
    READY_SOURCE=READY_FROM_CURRENT || failures=$((failures + 1))
check buffer_pipeline_head_queue_1 buffer_pipeline "head write queue overflow" \
    HEAD_QUEUE_DEPTH=1 || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed"
    exit 1
fi
echo "model: all runs passed"
