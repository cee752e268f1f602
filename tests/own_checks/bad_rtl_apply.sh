#!/bin/bash
# ---------------------------------------------------------------------------
# bad_rtl_apply.sh
# Every bad RTL copy still applies to the present RTL
# ---------------------------------------------------------------------------
#
# bad_rtl_apply.sh [DIR]
#
# The bench's reset checks are seen to fail on patched copies of rtl/
# (tests/cases/bad_rtl). A patch that no longer applies leaves its check
# without a bad input, so each patch is tried, without writing, on a copy of
# rtl/. DIR defaults to tests/cases/bad_rtl.

set -u -o pipefail
cd "$(dirname "$0")/../.."

DIR=${1:-tests/cases/bad_rtl}
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT

patches=$(ls "$DIR"/*.patch 2>/dev/null)
if [ -z "$patches" ]; then
    echo "bad-rtl-apply: FAIL no patch in $DIR"
    exit 1
fi

failed=
count=0
for patch in $patches; do
    rm -rf "$WORK/rtl"
    cp -a rtl "$WORK/"
    if patch --dry-run -s -d "$WORK" -p1 < "$patch" > "$WORK/patch.log" 2>&1; then
        echo "bad-rtl-apply: $(basename "$patch") applies"
    else
        echo "bad-rtl-apply: $(basename "$patch") does not apply: $(head -1 "$WORK/patch.log")"
        failed="$failed $(basename "$patch")"
    fi
    count=$((count + 1))
done

if [ -n "$failed" ]; then
    echo "bad-rtl-apply: FAIL$failed"
    exit 1
fi
echo "bad-rtl-apply: PASS $count patches apply to rtl/"
