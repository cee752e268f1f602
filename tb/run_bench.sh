#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh
# Build the top-level testbench once and run every run
# ---------------------------------------------------------------------------
set -u

cd "$(dirname "$0")/.."

CORES=${BENCH_CORES:-4}
BUILD=${BENCH_BUILD:-build/bench}
PERIOD_NS=8.51
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RUNS=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=registers"
    "+test=reset_core +verilator+rand+reset+2"
    "+test=reset_cfg +verilator+rand+reset+2"
    "+test=reset_both +seed=2 +verilator+rand+reset+2"
    "+test=ratio_running"
    "+test=extreme"
    "+test=drain"
    "+test=ready_phase"
    "+test=restart"
    "+test=maxsum"
)

# Random start states of every register, from several seeds. The sign-off
# runs above give the reset runs one random start at seed 1.
SEED_RUNS=(
    "+verilator+rand+reset+2 +verilator+seed+2 +test=reset_core"
    "+verilator+rand+reset+2 +verilator+seed+3 +test=reset_core"
    "+verilator+rand+reset+2 +verilator+seed+4 +test=reset_core"
    "+verilator+rand+reset+2 +verilator+seed+2 +test=reset_both +seed=3"
    "+verilator+rand+reset+2 +verilator+seed+3 +test=reset_both +seed=4"
    "+verilator+rand+reset+2 +verilator+seed+5 +test=workload"
)
RUNS+=("${SEED_RUNS[@]}")

# A list of runs separated by semicolons replaces the one above
if [ -n "${BENCH_RUNS:-}" ]; then
    IFS=';' read -r -a RUNS <<< "$BENCH_RUNS"
fi

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The design's own list is used once it exists; until then every RTL file.
if [ -f designs/fdmt_top.json ]; then
    read -r -a RTL <<< "$(python3 flow/lib/design_files.py designs/fdmt_top.json files)"
    read -r -a INC <<< "$(python3 flow/lib/design_files.py designs/fdmt_top.json inc)"
else
    echo "run_bench: designs/fdmt_top.json not found, reading every file under rtl/"
    RTL=(rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv)
    INC=()
fi

# A patched copy of the RTL, for the bad inputs of the own checks
if [ -n "${BENCH_RTL:-}" ]; then
    RTL=("${RTL[@]/#rtl\//$BENCH_RTL/}")
fi

MODELS=(
    "$CELLS/sg13g2_udp.v"
    "$CELLS/sg13g2_stdcell.v"
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$BUILD"
rm -f "$BUILD"/run.*.log

# Optimisation and splitting as the sign-off command builds the bench, so
# that the times below are the ones it measures.
verilator --binary --timing --timescale 1ns/1ps -j "$CORES" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups "$CORES" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module fdmt_tb --Mdir "$BUILD/obj" -o bench \
    "${INC[@]/#/-I}" "${MODELS[@]}" "${RTL[@]}" tb/fdmt_tb.sv \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/bench" ]; then
    grep -m 5 "^%Error" "$BUILD/build.log"
    echo "run_bench: the bench does not build, see $BUILD/build.log"
    exit 1
fi

# ---------------------------------------------------------------------------
# Runs, four side by side
# ---------------------------------------------------------------------------

run_one() {
    local plusargs=$1
    local name log start code seed=+verilator+seed+1
    name=$(echo "${plusargs//+/}" | tr ' ' ',')
    log=$BUILD/run.$name.log
    start=$(date +%s.%N)
    [[ $plusargs == *+verilator+seed+* ]] && seed=
    echo "bench $seed $plusargs +period_ns=$PERIOD_NS" > "$log"
    # shellcheck disable=SC2086
    "$BUILD/obj/bench" $seed $plusargs +period_ns=$PERIOD_NS >> "$log" 2>&1
    code=$?
    echo "$code $(echo "$(date +%s.%N) - $start" | bc)" > "$log.status"
}
export -f run_one
export BUILD PERIOD_NS

printf '%s\n' "${RUNS[@]}" | xargs -P "$CORES" -I{} bash -c 'run_one "$@"' _ {}

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

failed=0
total_cpu=0
total_wall=0
printf '%-30s %8s %8s  %s\n' "run" "cpu s" "wall s" "last line"
for plusargs in "${RUNS[@]}"; do
    name=$(echo "${plusargs//+/}" | tr ' ' ',')
    log=$BUILD/run.$name.log
    read -r code wall < "$log.status"
    cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    cpu=${cpu:-0}
    # lines after the simulator's own $finish notice belong to no verdict
    last=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" \
        | grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' | tail -1)
    verdict=pass
    if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
        || grep -q -e "BENCH FAIL" -e "^%Error" -e "^%Fatal" -e "readmem file not found" "$log"; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    total_cpu=$(echo "$total_cpu + $cpu" | bc)
    total_wall=$(echo "$total_wall + $wall" | bc)
    printf '%-30s %8.2f %8.2f  %s%s\n' "$name" "$cpu" "$wall" "$last" \
        "$([ $verdict = FAIL ] && echo "  <- FAIL, see $log")"
    grep '^FIGURE ' "$log"
done
printf '%-30s %8.2f %8.2f\n' "total" "$total_cpu" "$total_wall"

if [ "$failed" -ne 0 ]; then
    echo "run_bench: $failed of ${#RUNS[@]} runs failed"
    exit 1
fi
echo "run_bench: all ${#RUNS[@]} runs pass"
