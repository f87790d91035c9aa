#!/bin/bash
# Reset testbench of psel_lp beside the released RTL, with one PASS or FAIL line
#   SIM_RUN="<simulator run command, top psel_lp_resets_tb>" [WORK=dir] tests/lowpower/run_resets.sh [--bad]
# The simulator's command comes from the caller, because tools/ keeps it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${WORK:-build/psel_lp/lowpower_resets}
bad=0
[ "${1:-}" = --bad ] && bad=1
name=run_resets
[ $bad = 1 ] && name="run_resets --bad"

fail() {
    echo "$name: FAIL $*"
    exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "no simulator command given (SIM_RUN)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
clock_gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$clock_gate_model" ] || fail "no clock gate model $clock_gate_model"

# Sources of the copies, as the Makefile gives them to the CONTROL change's copy
sources="design.json"
for file in $(ls rtl/*.v tb/*.sv model/*.py | sort); do
    case $file in *_control_*) ;; *) sources="$sources $file" ;; esac
done
sources="$sources tests/cases/gen_cases.py $(ls tests/cases/*.hex | sort) tests/model_selftest.py"

rm -rf "$work" && mkdir -p "$work"
log=$work/copy.log
python3 scripts/eco_copy.py --copy "$work/released" --design "$work/released.json" \
    --patch eco/control/rtl.patch --patch eco/control/tests.patch $sources > "$log" 2>&1 \
    || fail "the released copy: $(grep 'FAIL' "$log" | tail -1)"
lowpower_patches="--patch eco/control/rtl.patch --patch eco/control/tests.patch --patch eco/lowpower/rtl.patch"
[ $bad = 1 ] && lowpower_patches="$lowpower_patches --patch tests/lowpower/bad_price_forcing.patch"
python3 scripts/eco_copy.py --copy "$work/lowpower" --design "$work/lowpower.json" $lowpower_patches $sources \
    >> "$log" 2>&1 || fail "the psel_lp copy: $(grep 'FAIL' "$log" | tail -1)"

# The released RTL's modules take the prefix ctl_, so that both engines elaborate side by side
mkdir -p "$work/reference"
for file in "$work"/released/rtl/*.v; do
    sed -E 's/\<(psel[A-Za-z0-9_]*)\>/ctl_\1/g' "$file" > "$work/reference/$(basename "$file")"
done
grep -q '^module ctl_psel ' "$work/reference/psel.v" || fail "the released top was not renamed"

# The bench reads tests/cases from the copy
(cd "$work/lowpower" && $SIM_RUN rtl/*.v ../reference/*.v "$root"/models/*.v "$clock_gate_model" \
    "$root/tests/lowpower/psel_lp_resets_tb.sv") > "$work/resets.log" 2>&1
status=$?
line=$(grep -E '^RESETS (PASS|FAIL)' "$work/resets.log" | tail -1)

if [ $bad = 1 ]; then
    if [ $status -eq 0 ] && [ "${line#RESETS PASS}" != "$line" ]; then
        fail "the bench passed with the price bank's reset forcing removed: $line"
    fi
    grep -q "^RESETS ERROR .*bank u_cost price clocked at 0 of [0-9]* clk edges in reset" "$work/resets.log" \
        || fail "the bench failed, but not on the price bank: ${line:-no result line}"
    echo "$name: ${line:-no result line}, on the price bank as it must: $(grep -m1 'bank u_cost price' "$work/resets.log" | sed 's/^RESETS ERROR //')"
    exit 0
fi

if [ $status -ne 0 ] || [ "${line#RESETS PASS}" = "$line" ]; then
    grep '^RESETS ERROR' "$work/resets.log" | head -5
    fail "exit $status: ${line:-no result line}"
fi
echo "$name: PASS ${line#RESETS PASS: }"
