#!/bin/bash
# ---------------------------------------------------------------------------
# run_bad_inputs.sh
# Own checks on bad inputs, each of which must fail
# ---------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/../.."

# Inputs
BAD=${BAD:-build/own_checks/bad}
PLACE_DB=${PLACE_DB:-build/fdmt_tile/4_place.odb}
TOP_PLACE_DB=${TOP_PLACE_DB:-build/fdmt_top/4_place.odb}
TILE_DB=${TILE_DB:-build/fdmt_tile/8_final.odb}
TOP_DB=${TOP_DB:-build/fdmt_top/8_final.odb}
TOP_NETLIST=${TOP_NETLIST:-build/fdmt_top/8_final.v}
THREADS=${THREADS:-3}

# clock_tile is left out, because the pin it moves on a routed database
# has no wire and the check fails on the parasitics instead.
CHECKS=${CHECKS:-outline hold clock_tile_spef clock_hier flat_spef flat_lib top_model_lib top_model_insertion reset_order abutment abutment_nostrap abutment_buffer floorplan_gap floorplan_keepout floorplan_area scan_lockup bench_release_bypass bench_ready_early bench_ready_halves bench_cfg_release bench_cfg_request bench_test_mode antenna_gds}

OPENROAD="openroad -no_init -no_splash -exit -threads $THREADS"
STA="sta -no_init -no_splash -exit -threads $THREADS"
export OWN_CHECKS_THREADS=$THREADS

mkdir -p "$BAD"
status=0

# Check that must fail
expect_fail() {
    local name=$1
    shift
    local start=$SECONDS
    local output
    output=$("$@" 2>&1)
    local code=$?
    echo "$output"
    local last
    last=$(echo "$output" | tail -1)
    echo "[$name: exit $code, $((SECONDS - start)) s]"
    if [[ $code -eq 0 || ( $last != *": FAIL "* && $last != "SCAN SHIFT FAIL" ) ]]; then
        echo "run_bad_inputs: $name was NOT caught"
        status=1
    fi
}

# Bad input made
made() {
    if [[ $1 -ne 0 ]]; then
        echo "run_bad_inputs: could not make the bad input for $2"
        status=1
        return 1
    fi
}

# Bad inputs and their checks
for check in $CHECKS; do
    echo "=== $check"
    case $check in
    abutment | abutment_nostrap | abutment_buffer)
        kind=${check#abutment_}
        [[ $kind == abutment ]] && kind=gap
        SRC_DB=$TOP_DB OUT_DB=$BAD/abutment_$kind.odb KIND=$kind $OPENROAD tests/own_checks/bad_abutment.tcl
        made $? $check &&
        expect_fail $check env ABUTMENT_DB=$BAD/abutment_$kind.odb $OPENROAD scripts/abutment.tcl
        ;;
    floorplan_gap | floorplan_keepout | floorplan_area)
        SRC_DB=$TOP_PLACE_DB OUT_DB=$BAD/$check.odb KIND=${check#floorplan_} $OPENROAD tests/own_checks/bad_floorplan.tcl
        made $? $check &&
        expect_fail $check env BLOCK=fdmt_top BLOCK_DIR=flow/fdmt_top BUILD_DIR=build/fdmt_top \
            FLOORPLAN_DB=$BAD/$check.odb $OPENROAD scripts/check_floorplan.tcl
        ;;
    outline)
        SRC_DB=$PLACE_DB OUT_DB=$BAD/outline_2p2.odb $OPENROAD tests/own_checks/bad_outline.tcl
        made $? $check &&
        expect_fail outline env OUTLINE_DB=$BAD/outline_2p2.odb $OPENROAD scripts/outline.tcl
        ;;
    hold)
        SRC_DB=$TILE_DB OUT_DB=$BAD/hold_extra.odb COUNT=${HOLD_COUNT:-1600} $OPENROAD tests/own_checks/bad_hold.tcl
        made $? $check &&
        expect_fail hold env HOLD_DB=$BAD/hold_extra.odb HOLD_LOGS=none $OPENROAD scripts/hold_buffers.tcl
        ;;
    clock_tile)
        SRC_DB=$TILE_DB OUT_DB=$BAD/clock_root.odb KIND=root $OPENROAD tests/own_checks/bad_clock.tcl
        made $? $check &&
        expect_fail clock_tile env CLOCK_DB=$BAD/clock_root.odb $OPENROAD scripts/clock_insertion.tcl
        ;;
    clock_tile_spef)
        # A routed database cannot take a moved pin without rerouting, so a
        # clock leaf net of the tile's SPEF is made 150 times heavier.
        python3 tests/own_checks/bad_spef.py "${TILE_SPEF:?set TILE_SPEF}" $BAD/tile_clock_cap.spef \
            "${CLOCK_NET:-clknet_leaf_22_clk_regs}" 150
        made $? $check &&
        expect_fail clock_tile_spef env CLOCK_NETLIST="${TILE_NETLIST:?set TILE_NETLIST}" \
            CLOCK_SPEF=$BAD/tile_clock_cap.spef $STA scripts/clock_insertion.tcl
        ;;
    clock_hier)
        SRC_DB=$TOP_DB OUT_DB=$BAD/top_clock_delay.odb KIND=delay COUNT=8 $OPENROAD tests/own_checks/bad_clock.tcl &&
        SPEF_DB=$BAD/top_clock_delay.odb OUT_PREFIX=$BAD/top_clock_delay \
            TILE_LIB=${TILE_LIB_SLOW:-build/fdmt_tile/fdmt_tile_slow.lib} $OPENROAD scripts/netlist_spef.tcl
        made $? $check &&
        expect_fail clock_hier env CLOCK_MODE=hier TOP_NETLIST=$BAD/top_clock_delay.v \
            TOP_SPEF=$BAD/top_clock_delay_slow.spef $OPENROAD scripts/clock_insertion.tcl
        ;;
    flat_spef)
        python3 tests/own_checks/bad_spef.py "${TILE_SPEF:?set TILE_SPEF}" $BAD/tile_cap.spef 'bank_addr_o[0]' 300
        made $? $check &&
        expect_fail flat_spef env TILE_SPEF=$BAD/tile_cap.spef FLAT_WORK=$BAD/flat_spef \
            $STA scripts/flat_timing.tcl
        ;;
    flat_lib)
        python3 tests/own_checks/bad_lib.py "${TILE_LIB_SLOW:-build/fdmt_tile/fdmt_tile_slow.lib}" \
            $BAD/tile_arc_slow.lib 'bank_addr_o[0]' 1.0
        made $? $check &&
        expect_fail flat_lib env TILE_LIB_SLOW=$BAD/tile_arc_slow.lib FLAT_WORK=$BAD/flat_lib \
            $STA scripts/flat_timing.tcl
        ;;
    top_model_lib)
        # One output arc of the top's slow model is 0.3 ns slower, a little
        # over the limit of 0.255 ns.
        python3 tests/own_checks/bad_lib.py "${TOP_MODEL_LIB_SLOW:-build/fdmt_top/fdmt_top_slow.lib}" \
            $BAD/top_arc_slow.lib 'out_data[0]' 0.3
        made $? $check &&
        expect_fail top_model_lib env TOP_MODEL_LIB_SLOW=$BAD/top_arc_slow.lib TOP_MODEL_WORK=$BAD/top_model \
            $STA scripts/top_model_timing.tcl
        ;;
    top_model_insertion)
        # The clock tree paths of clk in the top's slow model are 0.3 ns
        # earlier, a little over the limit of 0.255 ns; no arc moves.
        python3 tests/own_checks/bad_lib.py "${TOP_MODEL_LIB_SLOW:-build/fdmt_top/fdmt_top_slow.lib}" \
            $BAD/top_insertion_slow.lib clk -0.3
        made $? $check &&
        expect_fail top_model_insertion env TOP_MODEL_LIB_SLOW=$BAD/top_insertion_slow.lib TOP_MODEL_WORK=$BAD/top_model_insertion \
            $STA scripts/top_model_timing.tcl
        ;;
    reset_order)
        # The check runs once on the real layout; an SDF then puts 1 ns on
        # the net from the reset's driver to each cell where it meets a
        # cleared flop's path, so the reset no longer leads there.
        RESET_SPEFS="TOP_SPEF_SLOW=${TOP_SPEF_SLOW:-build/own_checks/fdmt_top_final_slow.spef} TOP_SPEF_FAST=${TOP_SPEF_FAST:-build/own_checks/fdmt_top_final_fast.spef}"
        env $RESET_SPEFS RESET_ORDER_WORK=$BAD/reset_order_good $OPENROAD scripts/reset_order.tcl > $BAD/reset_order_good.log 2>&1
        made $? $check &&
        python3 tests/own_checks/bad_sdf.py $BAD/reset_order_good/fast.tbl $BAD/reset_order.sdf 1.0
        made $? $check &&
        expect_fail reset_order env $RESET_SPEFS RESET_ORDER_SDF=$BAD/reset_order.sdf RESET_ORDER_WORK=$BAD/reset_order \
            $OPENROAD scripts/reset_order.tcl
        ;;
    scan_lockup)
        # The scan check makes its own copy, with one clock change of the
        # top's chains left without its lockup latch.
        expect_fail scan_lockup python3 scripts/scan_shift.py --top fdmt_top "$TOP_NETLIST" \
            "${TILE_NETLIST:-build/fdmt_tile/8_final.v}" --no-report --break lockup --trace-only \
            --work $BAD/scan_lockup
        ;;
    bench_release_bypass)
        # column 2 leaves reset one edge before the others
        expect_fail $check tests/own_checks/bad_bench.sh release_bypass "+test=workload" \
            "the first block after rst_n rose" tests/cases/bad_rtl/release_bypass.patch
        ;;
    bench_ready_early)
        # in_ready rises in the last cycle of the history clear
        expect_fail $check tests/own_checks/bad_bench.sh ready_early "+test=workload" \
            "in_ready rose .* clk edges after rst_n, expected" tests/cases/bad_rtl/ready_early.patch
        ;;
    bench_ready_halves)
        # in_ready ignores the halves that are still in use
        expect_fail $check tests/own_checks/bad_bench.sh ready_halves "+test=reset_core +verilator+rand+reset+2" \
            "both halves full with RUN clear" tests/cases/bad_rtl/ready_halves.patch
        ;;
    bench_cfg_release)
        # the register port takes cfg_rst_n without its synchronizer
        expect_fail $check tests/own_checks/bad_bench.sh cfg_release "+test=reset_cfg +verilator+rand+reset+2" \
            "reg_ack rose .* cfg_clk edges after cfg_rst_n" tests/cases/bad_rtl/cfg_release_bypass.patch
        ;;
    bench_cfg_request)
        # a request already high when the port leaves reset is never begun
        expect_fail $check tests/own_checks/bad_bench.sh cfg_request "+test=reset_cfg +verilator+rand+reset+2" \
            "write in the first cycle after a configuration reset" tests/cases/bad_rtl/cfg_request_lost.patch
        ;;
    bench_test_mode)
        # test_mode falls after both resets have risen
        expect_fail $check tests/own_checks/bad_bench.sh test_mode \
            "+test=reset_both +seed=2 +verilator+rand+reset+2 +scan_exit_late" "test_mode changed to"
        ;;
    antenna_gds)
        # one gate under a Metal1 plate whose diode joins it only on Metal2
        ${PYTHON_EXE:-python3} tests/own_checks/bad_antenna.py $BAD/antenna_bad.gds
        made $? $check &&
        expect_fail $check python3 scripts/antenna_gds.py --gds $BAD/antenna_bad.gds --top antenna_bad \
            --threads 1 --work $BAD/antenna_gds
        ;;
    *)
        echo "run_bad_inputs: unknown check $check"
        status=1
        ;;
    esac
done
exit $status
