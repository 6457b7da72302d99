#!/usr/bin/env bash
# Flat timing of every mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."

# Take NAME=VALUE settings (FLAT_TOP_NETLIST and the other FLAT_ names of scripts/flat_timing.tcl, FLAT_MODES,
# FLAT_CORNERS, FLAT_JOBS, FLAT_THREADS). The word bad runs the cases under tests/cases instead, which pass
# only where the check fails.
expect_failure=0
for argument in "$@"; do
    case "$argument" in
        bad) expect_failure=1 ;;
        *=*) export "$argument" ;;
        *) echo "flat_timing.sh: unknown argument $argument"; exit 2 ;;
    esac
done

export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$FLAT_OUT"

# Take each corner's Liberty files from the partition's flow settings
corner_libs() {
    local variable
    variable=$(echo "$1" | tr a-z A-Z)_LIB_FILES
    make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
        DESIGN_CONFIG=flow/partition/config.mk "print-$variable" | sed -n "s/^$variable: //p"
}

# Run one session and keep its log
session() {
    local mode=$1 corner=$2 libs
    libs=$(corner_libs "$corner")
    mkdir -p "$FLAT_OUT"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libs \
        sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing.tcl \
        >"$FLAT_OUT/$mode.$corner.log" 2>&1
}

report() {
    local mode=$1 corner=$2 log=$FLAT_OUT/$1.$2.log
    grep "^flat_timing: " "$log"
    if ! grep -q "^flat_timing: \(PASS\|FAIL\) $mode/$corner " "$log"; then
        echo "flat_timing: FAIL $mode/$corner ended without a verdict, see $log"
        tail -5 "$log"
    fi
}

# Check that a bad case fails, and fails on the expected line
expect_fail() {
    local name=$1 pattern=$2 mode=$3 corner=$4 status
    echo "flat_timing.sh: case $name, which must fail"
    session "$mode" "$corner"
    status=$?
    report "$mode" "$corner"
    if [ "$status" -eq 0 ]; then
        echo "flat_timing.sh: case $name passed, but the check must fail on it"
        return 1
    fi
    if ! grep -q "$pattern" "$FLAT_OUT/$mode.$corner.log"; then
        echo "flat_timing.sh: case $name failed, but without the line '$pattern'"
        return 1
    fi
    echo "flat_timing.sh: case $name failed as it must"
}

if [ "$expect_failure" = 1 ]; then
    failed=0
    # The SPEF named here never exists
    FLAT_OUT=$FLAT_OUT/missing_spef FLAT_TOP_SPEF=tests/cases/flat_timing_missing.spef \
        expect_fail missing_spef "FAIL missing tests/cases/flat_timing_missing.spef" func slow || failed=1
    FLAT_OUT=$FLAT_OUT/slow_path FLAT_TOP_SDC=tests/cases/flat_timing_slow_path.sdc \
        expect_fail slow_path "crossing setup worst -[3-9][0-9][0-9][0-9]\." func slow || failed=1
    exit $failed
fi

# Run the sessions, a few at a time
start=$SECONDS
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        echo "flat_timing.sh: $mode/$corner started at $((SECONDS - start)) s, log $FLAT_OUT/$mode.$corner.log"
        session "$mode" "$corner" &
    done
done
wait

# Report every session, then its verdict alone
failed=0
for mode in $modes; do
    for corner in $corners; do
        report "$mode" "$corner"
    done
done
echo "flat_timing.sh: verdicts after $((SECONDS - start)) s"
for mode in $modes; do
    for corner in $corners; do
        verdict=$(grep "^flat_timing: \(PASS\|FAIL\) $mode/$corner " "$FLAT_OUT/$mode.$corner.log")
        echo "${verdict:-flat_timing: FAIL $mode/$corner ended without a verdict}"
        case "$verdict" in
            "flat_timing: PASS "*) ;;
            *) failed=1 ;;
        esac
    done
done
exit $failed
