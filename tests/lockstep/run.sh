#!/usr/bin/env bash
# Lock-step run of the base RTL against the FAULT change
#
# Usage: tests/lockstep/run.sh WORK [CYCLES [SEED...]]
# LOCKSTEP_ECO_SOURCE names a patched copy to take instead of a fresh one.
# LOCKSTEP_PLUSARGS passes bench options, such as +reset_interval=50.

set -u
fail() {
  echo "lockstep: FAIL, $*"
  exit 1
}

[ $# -ge 1 ] || fail "no work folder given"
mkdir -p "$1" || fail "cannot create $1"
work=$(cd "$1" && pwd)
cycles=${2:-1000000}
shift $(( $# < 2 ? $# : 2 ))
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1)
for seed in "${seeds[@]}"; do
  [[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed $seed is not a positive integer"
done
[[ $cycles =~ ^[1-9][0-9]*$ ]] || fail "cycles $cycles is not a positive integer"
cd "$(dirname "$0")/../.."

for tool in verilator python3 make patch sed; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# Make the patched copy
eco_source=${LOCKSTEP_ECO_SOURCE:-}
if [ -z "$eco_source" ]; then
  eco_source=$work/eco/src
  echo "lockstep: applying the FAULT change to a copy in $eco_source"
  make --no-print-directory eco-source ECO_SOURCE="$eco_source" ECO_WORK="$work/eco" > "$work/eco_source.log" 2>&1 ||
    fail "make eco-source failed, see $work/eco_source.log"
fi
[ -f "$eco_source/rtl/mxu_fault.sv" ] || fail "no patched copy in $eco_source"

# List the RTL files of each design description
mapfile -t base_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
mapfile -t eco_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$eco_source/design.json")
[ ${#base_files[@]} -gt 0 ] && [ ${#eco_files[@]} -gt 0 ] || fail "no RTL files listed"

# Prefix every module of the patched copy with eco_
echo "lockstep: renaming the patched modules into $work/patched"
rm -rf "$work/patched"
mkdir -p "$work/patched"
mapfile -t modules < <(cd "$eco_source" && sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${eco_files[@]}" | sort -u)
rename_script=$work/patched/rename.sed
for module in "${modules[@]}"; do
  echo "s/\\b$module\\b/eco_$module/g"
done > "$rename_script"
patched_files=()
for file in "${eco_files[@]}"; do
  sed -f "$rename_script" "$eco_source/$file" > "$work/patched/$(basename "$file")" || fail "cannot rename $file"
  patched_files+=("$work/patched/$(basename "$file")")
done
if grep -h '^module ' "${patched_files[@]}" | grep -v '^module eco_' > /dev/null; then
  fail "a module of the patched copy kept its name"
fi
echo "lockstep: ${#modules[@]} modules renamed"

# Build both copies into one bench. The kit's clock gate and tie cells take
# the project's zero-delay models.
echo "lockstep: building with Verilator, log in $work/build.log"
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module mxu_lockstep_tb --Mdir "$work/obj" -j 2 -o lockstep \
  tests/scan/ICGx1_ASAP7_75t_R.v tests/scan/TIELOx1_ASAP7_75t_R.v tests/lockstep/TIEHIx1_ASAP7_75t_R.v \
  tb/models/fakeregfile_128x64.sv "${base_files[@]}" "${patched_files[@]}" tests/lockstep/mxu_lockstep_tb.sv \
  > "$work/build.log" 2>&1 || fail "build error, see $work/build.log"
echo "lockstep: built in $(( $(date +%s) - start )) s"

# Run each seed from random power-up values of its own, which differ
# between the two copies
total_cycles=0
total_fault=0
total_id=0
for seed in "${seeds[@]}"; do
  log=$work/run_seed$seed.log
  echo "lockstep: running seed $seed for $cycles cycles, log in $log"
  start=$(date +%s)
  progress=$(( cycles / 5 > 0 ? cycles / 5 : 1 ))
  "$work/obj/lockstep" +cycles="$cycles" +seed="$seed" +progress="$progress" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" ${LOCKSTEP_PLUSARGS:-} 2>&1 |
    tee "$log" | grep --line-buffered -E '^lockstep: ' | sed -u 's/^lockstep: /lockstep:   /'
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^lockstep: seed $seed PASS, " "$log")
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    grep -m 5 '%Error' "$log"
    fail "seed $seed, exit $status, see $log"
  fi
  echo "lockstep: seed $seed passed in $(( $(date +%s) - start )) s"
  read -r run_cycles run_fault run_id < <(echo "$verdict" | sed -E 's/.*PASS, ([0-9]+) cycles, ([0-9]+) FAULT reads, ([0-9]+) ID reads.*/\1 \2 \3/')
  total_cycles=$(( total_cycles + run_cycles ))
  total_fault=$(( total_fault + run_fault ))
  total_id=$(( total_id + run_id ))
done

echo "lockstep: PASS, $total_cycles cycles, $total_fault FAULT reads, $total_id ID reads compared"
