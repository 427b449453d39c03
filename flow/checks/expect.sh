#!/usr/bin/env bash
# ============================================================================
# expect.sh  Run a check and require its verdict and message
# ============================================================================

set -u

outcome=$1
name=$2
pattern=$3
log=$4
shift 4

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

# Verdict
if [ "$outcome" = fails ] && [ $status -eq 0 ]; then
    echo "$name: the check passed on a bad input (log $log)"
    exit 1
fi
if [ "$outcome" = passes ] && [ $status -ne 0 ]; then
    echo "$name: the check failed on a good input (log $log)"
    tail -5 "$log"
    exit 1
fi

# The message must be the check's own, so that a failure for another
# reason, such as a crash, does not pass for the one expected.
if ! line=$(grep -E -m 1 -- "$pattern" "$log"); then
    echo "$name: the check $outcome without a line matching '$pattern' (log $log)"
    tail -5 "$log"
    exit 1
fi
echo "$name: $outcome as expected: $line"
