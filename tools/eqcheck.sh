#!/usr/bin/env bash
# Equivalence of a netlist with the RTL in eqcheck: usage eqcheck.sh NETLIST WORK_FOLDER
set -u

netlist=$1
work=$2
budget=${EQUIV_BUDGET_S:-600}
start=$SECONDS

fail() {
    echo "eqcheck: FAIL $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$STAGES/hints.lec" ] || fail "no synthesis stages in $STAGES (synthesize -stages)"
root=$(pwd -P)

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real folder with everything it reads copied one level below
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.out" "$work/report.json"
mkdir -p "$work/in"

# Block settings, libraries, clocks and resets
top=$(tclsh <<< "source $BLOCK_DIR/setup.tcl; puts \$block(top)")
scan_enable=$(tclsh <<< "source $BLOCK_DIR/setup.tcl; puts \$block(scan_enable)")
scan_out=$(tclsh <<< "source $BLOCK_DIR/setup.tcl; puts \$block(scan_out)")
mapfile -t libraries < <(tclsh scripts/liberty_files.tcl)
[ ${#libraries[@]} -gt 0 ] || fail "no Liberty files from the block settings"
clocks=$(python3 -c 'import json; print(", ".join("'"'"'%s'"'"'" % c["port"] for c in json.load(open("design.json"))["clocks"]))')
resets=$(python3 -c '
import json
design = json.load(open("design.json"))
resets = [design["reset"]] + (design.get("more_resets") or [])
print(", ".join("%s: %d" % (r["port"], 0 if r["active"] == "low" else 1) for r in resets))')
[ -n "$clocks" ] && [ -n "$resets" ] || fail "no clocks or resets in design.json"

# Reference from the RTL, without the scan outputs, which only the netlist drives
sources=()
for file in $RTL_FILES; do sources+=("$root/$file"); done
library_options=()
for file in "${libraries[@]}"; do library_options+=(--lib "$file"); done
(cd "$work" && gatesyn ref --top "$top" "${library_options[@]}" --remove-port "$scan_out" --threads "$THREADS" \
    --findings in/findings.txt -o in/reference.v "${sources[@]}") > "$work/reference.log" 2>&1 \
    || fail "no reference, see $work/reference.log"
grep -q '^stop' "$work/in/findings.txt" && fail "the reference stopped, see $work/in/findings.txt"

# Netlist copy without the scan outputs, and the stages as hints
python3 scripts/remove_ports.py "$netlist" "$work/in/netlist.v" --port "$scan_out" || fail "no netlist copy"
cp -r "$STAGES" "$work/in/stages"

# The RTL leaves some values open (findings of kind x), which the netlist may fill as it likes.
# With two clocks the pulse rule is off, so glitches and crossings are left to other checks.
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {$scan_enable: 0}"
    echo "reset: {$resets}"
    echo "reset_cycles: 4"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "threads: $THREADS"
    echo "budget_wall_s: $budget"
} > "$work/job.yaml"

# Proof; only exit 0 is a proof
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
verdict=$(grep -o 'Verdict: [A-Z-]*' "$work/eqcheck.out" | tail -1)
if [ "$status" -ne 0 ]; then
    echo "eqcheck: FAIL exit $status ${verdict:-without a verdict}, $(basename "$netlist") against the RTL, $((SECONDS - start)) s"
    grep -m 3 'diagnosis' "$work/eqcheck.out" | sed 's/^.*diagnosis: /  /' | cut -c1-200
    exit 1
fi
echo "eqcheck: PASS ${verdict#Verdict: }, $(basename "$netlist") against the RTL with $scan_enable at 0 and $scan_out removed, $((SECONDS - start)) s"
