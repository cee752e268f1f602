#!/bin/bash
# ---------------------------------------------------------------------------
# bad_bench.sh
# One bench run on a bad input, judged by one check
# ---------------------------------------------------------------------------
#
# bad_bench.sh NAME PLUSARGS PATTERN [PATCH]
#
# The run fails the bad input when the bench's log holds PATTERN. The RTL's
# own assertions are switched off, since the netlists of the same bench have
# none and the bench's port checks must stand alone.

set -u -o pipefail
cd "$(dirname "$0")/../.."

NAME=$1
PLUSARGS=$2
PATTERN=$3
PATCH=${4:-}
WORK=${BAD:-build/own_checks/bad}/bench_$NAME

rm -rf "$WORK"
mkdir -p "$WORK"

# Patched copy of the RTL
rtl=rtl
if [ -n "$PATCH" ]; then
    cp -a rtl "$WORK/"
    if ! patch -s -d "$WORK" -p1 < "$PATCH"; then
        echo "$NAME: ERROR $PATCH does not apply"
        exit 2
    fi
    rtl=$WORK/rtl
fi

BENCH_CORES=${THREADS:-3} BENCH_RTL=$rtl BENCH_BUILD=$WORK BENCH_RUNS="+verilator+noassert $PLUSARGS" \
    tb/run_bench.sh > "$WORK/run_bench.log" 2>&1
log=$(ls "$WORK"/run.*.log 2>/dev/null | grep -v '\.status$' | head -1)
if [ -z "$log" ]; then
    echo "$NAME: ERROR the bench did not run, see $WORK/run_bench.log"
    exit 2
fi

grep -m 3 -e '^ERROR' -e 'BENCH ' "$log"
seen=$(grep -m 1 -e "$PATTERN" "$log")
if [ -n "$seen" ]; then
    echo "$NAME: FAIL $seen"
    exit 1
fi
echo "$NAME: PASS, no line matches '$PATTERN' in $log"
exit 0
