#!/usr/bin/env bash
# Four-state reset check of the top

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS

usage() {
    cat <<EOF
usage: $0 [options]
options:
  --work DIR          build folder (default build/four_state, build/four_state_bad with --bad)
  --bad               run on the damaged copy from tests/cases/four_state_no_reset.sed and
                      pass only if a control output is caught at X or Z
  --data-known        hold trace_data and trace_source to known values while trace_valid is 0 too,
                      which the specification does not require
  --timeout S         limit of each simulation in seconds (default 300)
exit status: 0 pass, 1 X or Z found (with --bad: not found), 2 missing tool or file, compile or simulation error
EOF
    exit 2
}

say() {
    printf 'four_state: [%3d s] %s\n' $((SECONDS - start)) "$*"
}

stop() {
    say "error: $*"
    exit 2
}

# Read options
work=""
bad=0
idle_data_free=1
sim_timeout=300
while [[ $# -gt 0 ]]; do
    case $1 in
        --work) [[ $# -ge 2 ]] || usage; work=$2; shift 2 ;;
        --bad) bad=1; shift ;;
        --data-known) idle_data_free=0; shift ;;
        --timeout) [[ $# -ge 2 ]] || usage; sim_timeout=$2; shift 2 ;;
        *) usage ;;
    esac
done
if [[ $bad -eq 1 ]]; then
    work=${work:-$root/build/four_state_bad}
else
    work=${work:-$root/build/four_state}
fi

# Check tools and inputs
for tool in iverilog vvp jq sed cmp timeout; do
    command -v "$tool" >/dev/null || stop "missing tool $tool"
done
cd "$root"
design=designs/cfe_top.json
bench=tb/four_state_tb.sv
damage=tests/cases/four_state_no_reset.sed
[[ -s $design ]] || stop "missing $design"
[[ -s $bench ]] || stop "missing $bench"
mapfile -t sources < <(jq -r '.files[]' "$design")
[[ ${#sources[@]} -gt 0 ]] || stop "no RTL files listed in $design"
for file in "${sources[@]}" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv; do
    [[ -s $file ]] || stop "missing or empty $file"
done
mkdir -p "$work" || stop "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work"/*.log "$work"/four_state.vvp
say "$(iverilog -V 2>/dev/null | head -1), ${#sources[@]} RTL files of cfe_top, work in $work"

# Swap in the damaged copy of one RTL file
if [[ $bad -eq 1 ]]; then
    [[ -s $damage ]] || stop "missing $damage"
    target=$(sed -n 's/^# target: //p' "$damage")
    [[ -n $target && -s $target ]] || stop "$damage names no existing target file"
    mkdir -p "$work/damaged"
    damaged=$work/damaged/$(basename "$target")
    sed -f "$damage" "$target" > "$damaged"
    if cmp -s "$target" "$damaged"; then
        stop "$damage changes nothing in $target"
    fi
    say "damaged copy of $target from $damage:"
    diff "$target" "$damaged" | sed 's/^/    /' || true
    for index in "${!sources[@]}"; do
        if [[ ${sources[$index]} == "$target" ]]; then
            sources[$index]=$damaged
        fi
    done
fi

# Compile the RTL with the simulation models of the SRAM and the clock gate
say "compiling (log $work/compile.log)"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv "${sources[@]}" "$bench" \
    > "$work/compile.log" 2>&1; then
    grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | head -20
    stop "Icarus compile failed"
fi
[[ -s $work/four_state.vvp ]] || stop "no simulation image written"

# Report what Icarus could not model exactly
widened=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log" || true)
others=$(grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" || true)
say "compiled, with $widened notes of always_* processes made sensitive to whole vectors (values unchanged)"
if [[ -n $others ]]; then
    printf '%s\n' "$others" | head -20 | sed 's/^/    /'
fi

# Run each reset case from power-up
cases=(
    "both_resets_32ns|"
    "core_phase_0.378|+core_phase_ns=0.378"
    "core_phase_0.656|+core_phase_ns=0.656"
    "core_phase_0.934|+core_phase_ns=0.934"
    "rx_reset_longer|+rx_hold_ns=45.7"
    "core_reset_longer|+core_hold_ns=41.3 +core_phase_ns=0.5"
)
extra=()
if [[ $idle_data_free -eq 1 ]]; then
    extra+=(+idle_data_free)
fi
failed=0
control=0
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    read -r -a plusargs <<< "${entry#*|}"
    log=$work/$name.log
    say "case $name${plusargs[*]:+ (${plusargs[*]})}"
    status=0
    timeout "$sim_timeout" vvp -n "$work/four_state.vvp" "${plusargs[@]}" "${extra[@]}" > "$log" 2>&1 || status=$?
    grep '^four_state: ' "$log" | sed 's/^four_state: /    /' | cut -c1-160 || true
    [[ $status -eq 0 ]] || stop "case $name: vvp exited with status $status"
    grep -q '^FOUR_STATE END$' "$log" || stop "case $name did not reach its end marker"
    if grep -q '^FOUR_STATE PASS$' "$log"; then
        say "case $name passed"
    else
        say "case $name FAILED"
        failed=$((failed + 1))
    fi
    if grep -q '^four_state: FAIL control output' "$log"; then
        control=$((control + 1))
    fi
done

# Turn the result round for the damaged copy
if [[ $bad -eq 1 ]]; then
    if [[ $control -gt 0 ]]; then
        say "damaged copy caught: a control output at X or Z in $control of ${#cases[@]} cases"
        exit 0
    fi
    say "damaged copy NOT caught: no control output at X or Z"
    exit 1
fi
if [[ $failed -gt 0 ]]; then
    say "FAIL: $failed of ${#cases[@]} cases with X or Z outputs"
    exit 1
fi
if [[ $idle_data_free -eq 1 ]]; then
    say "PASS: ${#cases[@]} cases, no output at X or Z after the resets but trace_data and trace_source while trace_valid is 0"
else
    say "PASS: ${#cases[@]} cases, no output at X or Z after the resets"
fi
