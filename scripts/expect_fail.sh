#!/usr/bin/env bash
# Expected failure of a check
set -uo pipefail

pattern=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
    echo "selftest: MISS, the check passed a bad input: $*"
    exit 1
fi
if ! grep -q -e "$pattern" "$log"; then
    echo "selftest: MISS, the check failed (exit $status) without '$pattern', see $log"
    exit 1
fi
echo "selftest: rejected as expected ($pattern)"
