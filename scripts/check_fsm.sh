#!/usr/bin/env bash
# ==============================================================================
# check_fsm.sh - no register recoded by synthesis' FSM pass
# ==============================================================================

# A register that Yosys takes for a state machine is recoded, one-hot by
# default, and the new code has unused values that the RTL does not have. A
# state register without a reset can power up in one and never leave it, so
# the RTL keeps every state register in its own code.
# Environment: FSM_TOP and FSM_FILES, else both levels' RTL.

set -o pipefail
out=${CHECKS_OUT:-build/checks}/fsm
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if [ -n "$FSM_TOP" ]; then
    runs=("$FSM_TOP:$FSM_FILES")
else
    runs=("nfhd_part:$(ls rtl/*.v | tr '\n' ' ')" "nfhd_top:$(ls rtl/*.v | tr '\n' ' ')")
fi

failed=0
for run in "${runs[@]}"; do
    top=${run%%:*}
    files=${run#*:}
    log=$out/$top.log
    if ! yosys -q -l "$log" -p "
        read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        read_verilog -sv -lib tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v
        read_verilog -sv $files
        hierarchy -top $top
        proc
        opt_clean
        fsm_detect
        tee -o $out/$top.fsm select -list a:fsm_encoding=auto
    " > /dev/null 2>&1; then
        echo "FAIL $top: Yosys stopped, see $log"
        failed=1
        continue
    fi
    count=$(grep -c . "$out/$top.fsm" || true)
    if [ "$count" -gt 0 ]; then
        echo "FAIL $top: the FSM pass would recode $count state register: $(tr '\n' ' ' < "$out/$top.fsm")"
        failed=1
    else
        echo "pass $top: no register taken for a state machine"
    fi
done
exit $failed
