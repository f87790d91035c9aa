#!/usr/bin/env bash
# Landing checks; the last line counts them
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOG=build/ci
mkdir -p "$LOG"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$LOG/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAIL ($((SECONDS - start)) s), last lines of $LOG/$name.log:"
        tail -15 "$LOG/$name.log" | sed 's/^/   | /'
    fi
}

# signoff exits 0 on PARTIAL and OPEN, and 1 on FAIL
step lock signoff lock
step tools make tools-check
step eco-copy make eco-copy
step eco-copy-bad make eco-copy-bad

# The frozen design, release 1.3
step model python3 tests/model_selftest.py
step cases python3 tests/cases/gen_cases.py --check
step frozen-bench signoff run signoff/psel.toml --only lock,design,bench --out build/signoff/ci-frozen -j "$THREADS"

# The CONTROL change, in the patched copy
step control-model python3 build/psel/eco/control/tests/model_selftest.py
step control-cases python3 build/psel/eco/control/tests/cases/gen_cases.py --check
step function signoff run signoff/psel_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$THREADS"
step control-sampling make control-sampling
step control-sampling-bad make control-sampling-bad
step control-mutants make control-mutants
step control-mutants-bad make control-mutants-bad
step proofs make mutant-proofs PROOFS="cost_288_arrival_valid/ trace_227_pass_b/"
step proofs-bad make mutant-proofs-bad
step flow make ci-flow THREADS=4
step checks make checks THREADS=4
step checks-bad make checks-bad THREADS=4
step early signoff run signoff/psel_control.toml --early build/psel/8_place/psel.def --out build/signoff/ci-early -j "$THREADS"

# The speed grade psel_937: its design JSON and constraints against their sources, its bench at
# 1.0666 ns, and its flow through the scan stitch after global placement
step grade-design make grade-design grade-design-bad BLOCK=psel_937
step grade-sdc make grade-sdc grade-sdc-bad BLOCK=psel_937
step grade-bench signoff run signoff/psel_937.toml --only lock,design,bench --out build/signoff/ci-grade -j "$THREADS"
step grade-sampling make control-sampling SAMPLING_PERIOD=1.0666 SAMPLING_DIR=build/psel/control_sampling/grade
step grade-flow make stitch BLOCK=psel_937 THREADS=4
step grade-outline make check-outline check-outline-bad BLOCK=psel_937 CHECK_OUTLINE_CANDIDATE=build/psel_937/7_stitch/psel.def
step grade-early signoff run signoff/psel_937.toml --early build/psel_937/7_stitch/psel.def --out build/signoff/ci-grade-early -j "$THREADS"
step grade-equivalence make equivalence BLOCK=psel_937 CHECK_STAGE=7_stitch THREADS=4

# The low-power revision psel_lp: its design JSON against the changed design's, the RTL bench with
# the clock-pulse count, its scan-shift run and their bad inputs, the test-enable mutants that only
# the scan-shift run catches, the reset bench, and its flow through global placement
step lp-design make grade-design grade-design-bad BLOCK=psel_lp
step lp-count make gate-count gate-count-bad gate-count-scan-bad BLOCK=psel_lp
step lp-scan-mutants make gate-count-mutants BLOCK=psel_lp "GATE_COUNT_MUTANTS=$(echo tests/mutants/lowpower_*_test_stuck0.patch)"
step lp-resets make lp-resets lp-resets-bad BLOCK=psel_lp
step lp-flow make global-place BLOCK=psel_lp THREADS=4

# The tape-out base psel_a0 and its metal-only revision psel_a1: their design JSONs, the REVISION and
# saturation runs on the RTL, psel_a1's runs on psel_a0's RTL as the bad input, the race monitor's
# bad input, and psel_a0's flow through global placement with its spare cells
step a0-design make grade-design grade-design-bad BLOCK=psel_a0
step a1-design make grade-design grade-design-bad BLOCK=psel_a1
step a0-bench make revision-bench BLOCK=psel_a0
step a1-bench make revision-bench a1-cases-bad saturation-race-bad BLOCK=psel_a1
step a0-flow make global-place BLOCK=psel_a0 THREADS=4

# The second die's base psel_b0: its design JSON, the REVISION and saturation runs on its RTL with the
# race monitor's bad input, its REVISION run on psel_a1's RTL as the bad input, the floorplan's
# moves alone as the bad input of the joint moves, its flow through placement with the floorplan
# check, and its outline against psel_a0's abstract with a ring pin moved as the bad input
step b0-design make grade-design grade-design-bad BLOCK=psel_b0
step b0-bench make revision-bench saturation-race-bad BLOCK=psel_b0
step b0-revision-bad make b0-revision-bad BLOCK=psel_b0
step b0-floorplan-bad make floorplan-moves-bad BLOCK=psel_b0 THREADS=4
step b0-flow make place check-floorplan BLOCK=psel_b0 THREADS=4
step b0-outline make check-outline check-outline-bad BLOCK=psel_b0 CHECK_OUTLINE_CANDIDATE=build/psel_b0/8_place/psel.def

if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
