#!/usr/bin/env bash
# Reset from random power-up states, on the RTL and on spoiled copies
#
# Usage: scripts/reset_outputs.sh
# Builds tests/reset/mxu_reset_tb.sv with Verilator at COLUMNS = 4 and 3 and
# runs it from RESET_SEEDS random power-up states (default 500) for each reset
# length, one and three cycles. Every run must give RESET PASS: the outputs are
# zero from the first cycle after a cycle with rst_n low. Two spoiled copies of
# rtl/ must give RESET FAIL within those seeds, one whose result path gate
# opens on the registered reset alone and one whose reg_ack ignores rst_n.
# Exits 1 on any other verdict, or when a build or a run fails.

set -u
cd "$(dirname "$0")/.."
work=${RESET_WORK:-build/reset_outputs}
seeds=${RESET_SEEDS:-500}
bench=tests/reset/mxu_reset_tb.sv
macro_model=tb/models/fakeregfile_128x64.sv
gate_model=tests/scan/ICGx1_ASAP7_75t_R.v
tie_model=tests/scan/TIELOx1_ASAP7_75t_R.v
lengths="1 3"
misses=0
rm -rf "$work"
mkdir -p "$work"

# List the RTL files of design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Build the bench against a source folder at one column count
# Usage: build NAME FOLDER COLUMNS
build() {
  local name=$1
  local folder=$2
  local columns=$3
  local sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$folder/$source")
  done
  echo "reset outputs: $name: build at COLUMNS = $columns"
  mkdir -p "$work/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module mxu_reset_tb -GCOLUMNS="$columns" \
      --Mdir "$work/$name/obj" -j 2 -o bench \
      "$gate_model" "$tie_model" "${sources[@]}" "$macro_model" "$bench" > "$work/$name.build.log" 2>&1; then
    echo "reset outputs: $name: build failed, see $work/$name.build.log"
    return 1
  fi
}

# Run a built bench from every seed and reset length; print the first failing
# run and return the number of failing runs
# Usage: sweep NAME
sweep() {
  local name=$1
  local binary=$work/$name/obj/bench
  local log=$work/$name.run.log
  local failures=0
  local first=""
  for length in $lengths; do
    for seed in $(seq 1 "$seeds"); do
      timeout 20 "$binary" +reset_cycles="$length" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
      if [ "$(grep -E -m 1 '^RESET (PASS|FAIL)$' "$log")" != "RESET PASS" ]; then
        failures=$((failures + 1))
        if [ -z "$first" ]; then
          first="seed $seed, rst_n low for $length cycles: $(grep -m 1 -E '^ERROR|RESET FAIL' "$log" || echo 'no verdict')"
          cp "$log" "$work/$name.first_failure.log"
        fi
      fi
    done
    echo "reset outputs: $name: rst_n low for $length cycles, $seeds power-up states, $failures failing runs so far"
  done
  if [ -n "$first" ]; then
    echo "reset outputs: $name: first failing run, $first"
  fi
  return $(( failures > 0 ))
}

# Run the RTL at both column counts
for columns in 4 3; do
  name=rtl_columns$columns
  if ! build "$name" . "$columns"; then
    misses=$((misses + 1))
  elif sweep "$name"; then
    echo "reset outputs: $name: every run passes"
  else
    echo "reset outputs: $name: MISS"
    misses=$((misses + 1))
  fi
done

# Spoil a copy of rtl/ with one sed, which must change the file, and require
# a failing run
# Usage: spoiled NAME FILE SCRIPT
spoiled() {
  local name=$1
  local file=$2
  local script=$3
  local copy=$work/$name/copy
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "$script" "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "reset outputs: $name: the sed changed nothing in $file: MISS"
    misses=$((misses + 1))
    return
  fi
  if ! build "$name" "$copy" 4; then
    misses=$((misses + 1))
  elif sweep "$name"; then
    echo "reset outputs: $name: no run fails the spoiled copy: MISS"
    misses=$((misses + 1))
  else
    echo "reset outputs: $name: RESET FAIL as required"
  fi
}

spoiled result_gate_without_rst_n rtl/mxu_result.sv "s/assign gate_enable = ~rst_n | reset/assign gate_enable = reset/"
spoiled reg_ack_without_rst_n rtl/mxu_regs.sv "s/reg_ack   <= accept & rst_n;/reg_ack   <= accept;/"

# Report the verdict
if [ "$misses" -eq 0 ]; then
  echo "reset outputs: PASS"
  exit 0
fi
echo "reset outputs: FAIL, $misses misses"
exit 1
