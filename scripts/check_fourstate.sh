#!/usr/bin/env bash
# ==============================================================================
# check_fourstate.sh - no unknown control output after reset
# ==============================================================================

# Arguments are plusargs for both benches, such as +reset_cycles=N.
# Environment: FOURSTATE_LEVELS (default both), FOURSTATE_OUT.

set -u -o pipefail

levels=${FOURSTATE_LEVELS:-"nfhd_part nfhd_top"}
out=${FOURSTATE_OUT:-build/checks/fourstate}
failures=0
if [[ -z ${levels// /} ]]; then
    echo "check_fourstate: FOURSTATE_LEVELS names no level"
    exit 2
fi

fail() {
    echo "FAIL $1: $2"
    failures=$((failures + 1))
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The clock gate is a behavioural model of the kit cell, and the SRAMs are
# the bench's plain-write models.
sources=(tb/models/*.v rtl/*.v)
for file in "${sources[@]}"; do
    if [[ ! -f $file ]]; then
        echo "check_fourstate: $file is missing"
        exit 2
    fi
done
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

for level in $levels; do
    bench=fourstate_${level#nfhd_}
    if [[ ! -f tb/checks/$bench.v ]]; then
        fail "$level" "no bench tb/checks/$bench.v"
        continue
    fi

    if ! iverilog -g2012 -o "$out/$level.vvp" -s "$bench" "tb/checks/$bench.v" "${sources[@]}" \
            > "$out/$level.compile.log" 2>&1; then
        fail "$level" "iverilog stops, see $out/$level.compile.log"
        continue
    fi

    timeout 600 vvp -n "$out/$level.vvp" "$@" > "$out/$level.log" 2>&1
    status=$?
    grep '^UNKNOWN' "$out/$level.log"
    summary=$(grep "^FOURSTATE $level " "$out/$level.log")
    if [[ $status -ne 0 || -z $summary ]]; then
        fail "$level" "the simulation ends without its summary, see $out/$level.log"
    elif [[ ! $summary =~ ,\ 0\ unknown$ ]]; then
        fail "$level" "${summary#FOURSTATE $level }"
    else
        echo "pass $level: ${summary#FOURSTATE $level }"
    fi
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

echo "check_fourstate: $failures failures"
[[ $failures -eq 0 ]]
