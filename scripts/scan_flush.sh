#!/usr/bin/env bash
# Scan flush simulation

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

usage() {
    cat <<EOF
usage: $0 [options] partition [NETLIST [CHAINS]]
       $0 [options] top [NETLIST [CHAINS [PARTITION_NETLIST [PARTITION_CHAINS]]]]
options:
  --work DIR            build folder (default build/scan_flush/LEVEL)
  --jobs N              compile jobs (default 8)
  --margin N            shift cycles beyond the longest chain (default 200)
  --expect-fail LIST    pass only if exactly these scan_out bits fail, comma separated
exit status: 0 pass, 1 flush mismatch, 2 missing tool or file, compile or simulation error
EOF
    exit 2
}

say() {
    printf 'scan_flush: [%4d s] %s\n' $((SECONDS - start)) "$*"
}

stop() {
    say "error: $*"
    exit 2
}

# Read options
work=""
jobs=8
margin=200
expect_fail=""
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --margin) margin=$2; shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ $# -ge 1 ]] || usage
level=$1
shift
case $level in
    partition)
        netlist=${1:-$root/build/cfe_partition/results/6_final.v}
        chains=${2:-$root/build/cfe_partition/results/scan_chains.txt}
        inputs=("$netlist" "$chains")
        ;;
    top)
        netlist=${1:-$root/build/cfe_top/results/6_final.v}
        chains=${2:-$root/build/cfe_top/results/scan_chains.txt}
        partition_netlist=${3:-$root/build/cfe_partition/results/6_final.v}
        partition_chains=${4:-$root/build/cfe_partition/results/scan_chains.txt}
        inputs=("$netlist" "$chains" "$partition_netlist" "$partition_chains")
        ;;
    *) usage ;;
esac
work=${work:-$root/build/scan_flush/$level}

# Check tools and inputs
for tool in verilator python3 make c++ timeout; do
    command -v "$tool" >/dev/null || stop "missing tool $tool"
done
liberty=$flow_home/platforms/asap7/lib/NLDM
[[ -d $liberty ]] || stop "missing ASAP7 Liberty folder $liberty"
for file in "${inputs[@]}"; do
    [[ -s $file ]] || stop "missing or empty input $file"
done
mkdir -p "$work" || stop "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work"/capture.txt "$work"/failed.txt "$work"/sim.log
say "$level flush of $netlist, chains from $chains, work in $work"

# Write cell models, patterns and bench
prepare=(--level "$level" --netlist "$netlist" --chains "$chains")
sources=("$work/cells.v" "$netlist")
if [[ $level == top ]]; then
    prepare+=(--partition-netlist "$partition_netlist" --partition-chains "$partition_chains")
    sources+=("$partition_netlist")
fi
python3 "$root/scripts/scan_flush.py" prepare "${prepare[@]}" --models "$root/tb/models" \
    --liberty "$liberty" --margin "$margin" --work "$work" || stop "bench preparation failed"
sources+=("$work/scan_flush_tb.sv")

# Compile cfe_partition as a hierarchical block in the top, which cuts the build from 8.5 to about 2 minutes
options=()
if [[ $level == top ]]; then
    printf '`verilator_config\nhier_block -module "cfe_partition"\n' > "$work/scan_flush.vlt"
    options=(--hierarchical "$work/scan_flush.vlt")
fi
say "compiling with Verilator, $jobs jobs (log $work/verilate.log)"
rm -rf "$work/obj"
if ! verilator --binary -j "$jobs" --timescale 1ns/1ps --top-module scan_flush_tb \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o scan_flush_sim \
    "${options[@]}" "${sources[@]}" > "$work/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$work/verilate.log"
    stop "Verilator compile failed"
fi
[[ -x $work/obj/scan_flush_sim ]] || stop "no simulator built"
say "compiled"

# Run the shift
say "shifting"
(cd "$work" && timeout 1800 ./obj/scan_flush_sim) 2>&1 | tee "$work/sim.log" | grep --line-buffered '^scan_flush_tb:'
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || stop "simulation exited with status $status"
grep -q '^scan_flush_tb: shift done' "$work/sim.log" || stop "simulation did not reach its end"

# Compare every scan output
say "checking"
python3 "$root/scripts/scan_flush.py" check --work "$work"
result=$?
say "done"

# Turn the result round for a damaged netlist
if [[ -n $expect_fail ]]; then
    if [[ $result -ne 1 ]]; then
        say "expected a flush mismatch on scan_out $expect_fail, got exit status $result"
        exit 1
    fi
    wanted=$(tr ',' '\n' <<< "$expect_fail" | sort -n | paste -sd,)
    failed=$(tr ',' '\n' < "$work/failed.txt" | sort -n | paste -sd,)
    if [[ $failed != "$wanted" ]]; then
        say "expected failures on scan_out $wanted, got $failed"
        exit 1
    fi
    say "failed as expected on scan_out $failed"
    exit 0
fi
exit $result
