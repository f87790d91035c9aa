#!/usr/bin/env bash
# Formal proofs of the mutant survivors. Usage: run.sh [--bad] [rtl folder] [work folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi

rtl=${1:-build/psel/eco/control/rtl}
work=${2:-build/proofs}
limit=${PROOF_TIME_LIMIT:-600}

if [ -d "$rtl/../models" ]; then
  models=$rtl/../models
else
  models=$here/../../models
fi

# Tools
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF all UNDECIDED (missing tool $tool)"
    exit 1
  fi
done

if [ ! -d "$rtl" ] || [ ! -d "$models" ]; then
  echo "PROOF all UNDECIDED (missing RTL folder $rtl or models folder $models)"
  exit 1
fi

if [ $bad = 1 ]; then
  proofs=$(cd "$here" && ls -d bad/*/)
else
  proofs=$(cd "$here" && ls -d */ | grep -v '^bad/$')
fi

# A subset can be named in PROOFS
if [ -n "${PROOFS:-}" ]; then
  proofs=$PROOFS
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)

# One proof in its own folder, result in $dest/result
run_one() {
  local proof=$1
  local name
  name=$(basename "$proof")
  local source=$here/$proof
  local dest=$work/$name
  rm -rf "$dest"
  mkdir -p "$dest"

  # Original and mutant copies
  for side in original mutant; do
    mkdir -p "$dest/$side"
    cp -r "$rtl" "$dest/$side/rtl"
    cp -r "$models" "$dest/$side/models"
  done

  if ! patch -s -p1 -d "$dest/mutant" < "$source/mutant.patch" > "$dest/patch.log" 2>&1; then
    echo "PROOF $name UNDECIDED (patch does not apply, see $dest/patch.log)" > "$dest/result"
    return
  fi

  # The mutated modules get their own names so that both copies can sit in one miter
  for file in $(sed -n 's|^+++ b/||p' "$source/mutant.patch"); do
    sed -i 's/^module \([A-Za-z0-9_]*\)/module \1_mutant/' "$dest/mutant/$file"
  done

  # The frontend can't read concurrent assertions. They are checks, not logic,
  # so they are dropped from both copies alike.
  sed -i '/^[[:space:]]*assert property/d' "$dest"/original/rtl/*.v "$dest"/mutant/rtl/*.v

  cp "$source"/*.sv "$source"/proof.sby "$dest/"
  for extra in "$source"/*.v; do
    if [ -e "$extra" ]; then
      cp "$extra" "$dest/"
    fi
  done
  sed -i "s/^\[options\]\$/[options]\ntimeout $limit/" "$dest/proof.sby"

  local start
  start=$(date +%s)
  (cd "$dest" && timeout $((limit + 60)) sby -f proof.sby > sby.log 2>&1)
  local status=$?
  local seconds=$(( $(date +%s) - start ))

  if grep -q 'DONE (PASS' "$dest/sby.log"; then
    echo "PROOF $name proved (${seconds} s)" > "$dest/result"
  elif grep -q 'DONE (FAIL' "$dest/sby.log"; then
    local trace
    trace=$(sed -n 's/.*counterexample trace[^:]*: //p' "$dest/sby.log" | head -1)
    echo "PROOF $name FAILED (counterexample $dest/$trace, ${seconds} s)" > "$dest/result"
  elif grep -q 'DONE (TIMEOUT' "$dest/sby.log" || [ $status = 124 ]; then
    echo "PROOF $name UNDECIDED (time-out after ${seconds} s)" > "$dest/result"
  else
    local reason
    reason=$(grep -m1 -E 'DONE|ERROR' "$dest/sby.log" | sed 's/^SBY [0-9:]* \[proof\] //' | cut -c1-100)
    echo "PROOF $name UNDECIDED (${reason:-sby exit $status}, ${seconds} s)" > "$dest/result"
  fi
}

# Two proofs at a time, each with at most two solver processes
parallel=${PROOF_JOBS:-2}
for proof in $proofs; do
  proof=${proof%/}
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_one "$proof" &
done
wait

failures=0
counterexamples=0
for proof in $proofs; do
  name=$(basename "${proof%/}")
  if [ -f "$work/$name/result" ]; then
    line=$(cat "$work/$name/result")
  else
    line="PROOF $name UNDECIDED (no result)"
  fi
  echo "$line"
  case $line in
    *" proved "*) ;;
    *" FAILED "*) failures=$((failures + 1)); counterexamples=$((counterexamples + 1)) ;;
    *) failures=$((failures + 1)) ;;
  esac
done

if [ $bad = 1 ]; then
  # Every bad mutant must give a counterexample
  total=$(echo "$proofs" | wc -w)
  if [ "$total" -gt 0 ] && [ $counterexamples = "$total" ]; then
    exit 0
  fi
  exit 1
fi

if [ -z "$proofs" ] || [ $failures != 0 ]; then
  exit 1
fi
exit 0
