#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh
# Four-state reset check of the RTL in Icarus
# ---------------------------------------------------------------------------
set -u -o pipefail

cd "$(dirname "$0")/.."

BUILD=build/four_state
CYCLES=5000
BREAK=""
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
USAGE="usage: scripts/four_state.sh [--cycles N] [--break out_valid|cfg_valid]"

usage() {
    echo "$USAGE"
    exit 2
}

# Options
while [ $# -gt 0 ]; do
    case $1 in
        --cycles)  CYCLES=${2:?}; shift 2 ;;
        --break)   BREAK=${2:?}; shift 2 ;;
        -h|--help) usage ;;
        *)         echo "four_state: unknown argument $1"; usage ;;
    esac
done
case $BREAK in
    ""|out_valid|cfg_valid) ;;
    *) echo "four_state: --break takes out_valid or cfg_valid"; exit 2 ;;
esac
if ! [[ $CYCLES =~ ^[0-9]+$ ]] || [ "$CYCLES" -lt 1 ]; then
    echo "four_state: --cycles takes a positive number"
    exit 2
fi

# Kit models
start=$(date +%s)
if [ -z "${PDK_ROOT:-}" ]; then
    echo "four_state: PDK_ROOT is not set"
    exit 2
fi
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=("$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v")
SRAM_MODELS=(
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${CELL_MODELS[@]}" "${SRAM_MODELS[@]}" tb/four_state_tb.sv designs/fdmt_top.json designs/fdmt_tile.json; do
    if [ ! -f "$file" ]; then
        echo "four_state: $file does not exist"
        exit 2
    fi
done

# RTL file lists
top_files=$(python3 flow/lib/design_files.py designs/fdmt_top.json files)   || exit 2
tile_files=$(python3 flow/lib/design_files.py designs/fdmt_tile.json files) || exit 2
top_include=$(python3 flow/lib/design_files.py designs/fdmt_top.json inc)   || exit 2
tile_include=$(python3 flow/lib/design_files.py designs/fdmt_tile.json inc) || exit 2
read -r -a TOP_RTL  <<< "$top_files"
read -r -a TILE_RTL <<< "$tile_files"
read -r -a TOP_INC  <<< "$top_include"
read -r -a TILE_INC <<< "$tile_include"

rm -rf "$BUILD"
mkdir -p "$BUILD"

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# Copy of an RTL file without one line
substitute() {
    local file=$1 line=$2 copy
    copy=$BUILD/bad/$(basename "$file")
    mkdir -p "$BUILD/bad"
    if [ "$(grep -cxF -- "$line" "$file")" != 1 ]; then
        echo "four_state: '$line' is not in $file exactly once"
        exit 2
    fi
    grep -vxF -- "$line" "$file" > "$copy"
    echo "four_state: bad input $copy: '$(echo "$line" | sed 's/^ *//')' removed from the reset branch of $file"
    TOP_RTL=("${TOP_RTL[@]/#$file/$copy}")
    TILE_RTL=("${TILE_RTL[@]/#$file/$copy}")
}

case $BREAK in
    out_valid) substitute rtl/top/fdmt_collector.sv "      out_valid <= 1'b0;" ;;
    cfg_valid) substitute rtl/tile/fdmt_cfg_node.sv "      cfg_valid_o <= 1'b0;" ;;
esac

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# The cell models' specify blocks give "sorry" notes on ifnone paths. They
# are left out of the messages shown on a failed build because they are not
# errors.
build() {
    local name=$1 top=$2
    shift 2
    if ! "$IVERILOG" -g2012 -DFUNCTIONAL -o "$BUILD/$name.vvp" -s "$top" "$@" \
            > "$BUILD/$name.build.log" 2>&1; then
        grep -v -e "sorry: ifnone" "$BUILD/$name.build.log" | grep -m 10 -i -e error -e sorry
        echo "four_state: $name does not build, see $BUILD/$name.build.log"
        exit 2
    fi
}

build top four_state_top_tb "${TOP_INC[@]/#/-I}" "${CELL_MODELS[@]}" "${SRAM_MODELS[@]}" \
    "${TOP_RTL[@]}" tb/four_state_tb.sv
build tile four_state_tile_tb "${TILE_INC[@]/#/-I}" "${CELL_MODELS[@]}" "${TILE_RTL[@]}" tb/four_state_tb.sv
built=$(date +%s)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

failed=0

# One run and its verdict
run() {
    local name=$1 simulation=$2 status verdict run_start
    shift 2
    run_start=$(date +%s)
    "$VVP" -n "$BUILD/$simulation.vvp" "+cycles=$CYCLES" "$@" > "$BUILD/$name.log" 2>&1
    status=$?
    verdict=$(grep -e '^FOUR_STATE ' "$BUILD/$name.log" | tail -1)
    echo "== $name ($*), $(( $(date +%s) - run_start )) s"
    grep -e '^four_state: ' "$BUILD/$name.log"

    if grep -q -e '^ERROR: ' -e '^FATAL' "$BUILD/$name.log"; then
        echo "four_state: RTL assertions failed:"
        grep -m 5 -A 1 -e '^ERROR: ' -e '^FATAL' "$BUILD/$name.log"
        verdict="FOUR_STATE FAIL: assertion"
    fi
    if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
        echo "four_state: $name did not reach its end (exit $status), see $BUILD/$name.log"
        verdict="FOUR_STATE FAIL: no end"
    fi

    echo "$verdict"
    case $verdict in
        "FOUR_STATE PASS") ;;
        *) failed=$((failed + 1)) ;;
    esac
}

run top.out_ready0 top +out_ready=0
run top.out_ready1 top +out_ready=1
run tile tile

# Verdict
echo "four_state: build $((built - start)) s, total $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
    echo "four_state: $failed of 3 runs failed"
    echo "FOUR STATE FAIL"
    exit 1
fi
echo "four_state: all 3 runs pass"
echo "FOUR STATE PASS"
