#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${1:-$here/../../build/model}
mkdir -p "$work"
threads=${MODEL_THREADS:-2}
failures=0

if ! command -v rumur >/dev/null; then
    echo "FAIL rumur is not installed (apt package rumur)"
    exit 1
fi

# Build one variant of a model and run it to the end or to five minutes.
verify() {
    local model=$1 variant=$2 expect=$3
    local name=$(basename "$model" .m)_$variant
    sed "s/^  WRONG_VARIANT: 0;/  WRONG_VARIANT: $variant;/" "$here/$model" > "$work/$name.m"
    if ! grep -q "^  WRONG_VARIANT: $variant;" "$work/$name.m"; then
        echo "FAIL $name: no WRONG_VARIANT constant"
        failures=$((failures + 1))
        return
    fi
    # A wrong variant runs on one thread, so the first error it reports does not depend on thread timing.
    # A liveness property is judged only once the whole graph is reached, so a variant that must fail
    # one keeps every thread.
    local search=$threads
    if [ "$variant" != 0 ] && [[ "$expect" != liveness* ]]; then
        search=1
    fi
    if ! rumur --quiet --threads "$search" --output "$work/$name.c" "$work/$name.m" \
        || ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
        echo "FAIL $name: does not build"
        failures=$((failures + 1))
        return
    fi
    local start=$SECONDS
    timeout 300 "$work/$name" > "$work/$name.log" 2>&1
    local rc=$?
    local took=$((SECONDS - start))
    local states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$work/$name.log" | tail -1)

    if [ "$variant" = 0 ]; then
        if [ $rc -eq 0 ] && grep -q "No error found" "$work/$name.log" && ! grep -q "not hit" "$work/$name.log"; then
            echo "PASS $name: $states in ${took} s"
        else
            echo "FAIL $name: exit $rc, see $work/$name.log"
            grep -E "failed|not hit|undefined" "$work/$name.log" | head -3
            failures=$((failures + 1))
        fi
    else
        if [ $rc -ne 0 ] && [ $rc -ne 124 ] && grep -q "$expect" "$work/$name.log"; then
            echo "PASS $name fails as it must: $expect"
        else
            echo "FAIL $name: wrong variant was not caught (exit $rc), see $work/$name.log"
            failures=$((failures + 1))
        fi
    fi
}

# MESSAGES
verify dqe_messages.m 0 ""
verify dqe_messages.m 1 "link write on a cell that no queue holds"
verify dqe_messages.m 2 "lane follows a word that has no next pointer"
verify dqe_messages.m 3 "every queue matches its packets"
verify dqe_messages.m 4 "every queue matches its packets"

# QUEUE-STATE PIPELINE
verify dqe_qstate_pipe.m 0 ""
verify dqe_qstate_pipe.m 1 "every queued packet is linked"
verify dqe_qstate_pipe.m 2 "lane follows a word that has no next pointer"
verify dqe_qstate_pipe.m 3 "requests wait and nothing moves"
verify dqe_qstate_pipe.m 4 "every queued packet is linked"
verify dqe_qstate_pipe.m 5 "lane reads a descriptor word before its link write"
verify dqe_qstate_pipe.m 6 "link requested twice"
verify dqe_qstate_pipe.m 7 "SET_QUEUE answered before its write-back"
verify dqe_qstate_pipe.m 8 "lane and queue disagree on the tail"
verify dqe_qstate_pipe.m 9 "GET_QUEUE shows an old quantum"
verify dqe_qstate_pipe.m 10 "lane reads a word that was never written"
verify dqe_qstate_pipe.m 11 "next pointer differs"
verify dqe_qstate_pipe.m 12 "next pointer differs"
verify dqe_qstate_pipe.m 13 'liveness property "a missing head word is fetched" violated'
verify dqe_qstate_pipe.m 14 "link write on a cell that no queue holds"
verify dqe_qstate_pipe.m 15 "link write on a cell of another queue"
verify dqe_qstate_pipe.m 16 "every queued packet is linked"

if [ $failures -ne 0 ]; then
    echo "MODEL FAIL ($failures)"
    exit 1
fi
echo "MODEL PASS"
