#!/usr/bin/env bash
# Clock-gating bench against spoiled copies of rtl/
#
# Usage: scripts/gating_negative.sh
# Copies rtl/ once for each case, spoils one clock gate or the registers
# behind it in the copy, builds tests/gating/mxu_gating_tb.sv against it and
# requires BENCH FAIL, with the bench's own line for the fault where one is
# named. An unchanged copy must give BENCH PASS from a start of zeros, all
# ones and random values. The copy without the bank's event_read_conflict
# term must pass too, because the term is never the only one that opens the
# bank. Exits 1 when a copy gives another verdict, or fails to build or to run.

set -u
cd "$(dirname "$0")/.."
work=${GATING_WORK:-build/gating_negative}
bench=tests/gating/mxu_gating_tb.sv
probe=tests/gating/mxu_gate_probe.sv
macro_model=tb/models/fakeregfile_128x64.sv
misses=0
mkdir -p "$work"

# The RTL instantiates the kit's clock gate and tie cells, so take the
# project's own models
gate_model=tests/scan/ICGx1_ASAP7_75t_R.v
tie_model=tests/scan/TIELOx1_ASAP7_75t_R.v

# List the RTL files of design.json
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Run a built copy and compare its verdict. EVIDENCE, when not empty, is an
# extended regular expression that a line of the run's log must match.
# Usage: run_bench LABEL COPY LOG EXPECTED EVIDENCE [PLUSARG...]
run_bench() {
  local label=$1
  local copy=$2
  local log=$3
  local expected=$4
  local evidence=$5
  shift 5
  timeout 60 "$copy/obj/bench" +test=gating +period_ns=1.01725 "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E -m 1 '^BENCH (PASS|FAIL)$' "$log")
  local first_error
  first_error=$(grep -m 1 '^ERROR' "$log")
  local witness=$first_error
  if [ -n "$evidence" ]; then
    witness=$(grep -E -m 1 "$evidence" "$log")
  fi
  if [ "$verdict" = "BENCH $expected" ] && [ -n "$evidence" ] && [ -z "$witness" ]; then
    echo "gating negative: $label: BENCH $expected, but no line matches '$evidence', see $log: MISS"
    misses=$((misses + 1))
  elif [ "$verdict" = "BENCH $expected" ]; then
    echo "gating negative: $label: BENCH $expected as required${witness:+, $witness}"
  else
    echo "gating negative: $label: ${verdict:-no verdict} where BENCH $expected is required, see $log: MISS"
    misses=$((misses + 1))
  fi
}

# Copy rtl/, apply one sed to one file, build the bench and run it.
# Usage: run_case NAME EXPECTED FILE SCRIPT [EVIDENCE]; FILE and SCRIPT are
# empty for the unchanged copy.
run_case() {
  local name=$1
  local expected=$2
  local file=$3
  local script=$4
  local evidence=${5:-}
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  # Spoil the copy and make sure that the sed matched
  if [ -n "$file" ]; then
    sed -i "$script" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
      echo "gating negative: $name: the sed changed nothing in $file: MISS"
      misses=$((misses + 1))
      return
    fi
  fi

  # Build with the sources of the copy
  local sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$copy/$source")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module mxu_gating_tb --Mdir "$copy/obj" -j 2 -o bench \
      "$gate_model" "$tie_model" "${sources[@]}" "$macro_model" "$probe" "$bench" > "$copy/build.log" 2>&1; then
    echo "gating negative: $name: build failed, see $copy/build.log: MISS"
    misses=$((misses + 1))
    return
  fi

  # Run the bench from a start of zeros, as the sign-off does
  run_bench "$name" "$copy" "$copy/run.log" "$expected" "$evidence"
}

# Run a copy that run_case built from another power-up start.
# Usage: run_start NAME START EXPECTED EVIDENCE PLUSARG...
run_start() {
  local name=$1
  local start=$2
  local expected=$3
  local evidence=$4
  shift 4
  local copy=$work/$name
  if [ ! -x "$copy/obj/bench" ]; then
    echo "gating negative: $name, $start start: no bench was built: MISS"
    misses=$((misses + 1))
    return
  fi
  run_bench "$name, $start start" "$copy" "$copy/run_$start.log" "$expected" "$evidence" "$@"
}

echo "gating negative: building $bench against copies of rtl/ in $work"
run_case unchanged PASS "" ""
run_start unchanged all-ones PASS "" +verilator+rand+reset+1
run_start unchanged random PASS "" +verilator+rand+reset+2 +verilator+seed+1

# Stuck enables
run_case operand_gate_on FAIL rtl/mxu_sequencer.sv "s/\.enable\( *\)(op_valid)/.enable\1(1'b1)/"
run_case rotation_gate_on FAIL rtl/mxu_rotation.sv "s/assign gate_enable = .*;/assign gate_enable = 1'b1;/"
run_case result_gate_on FAIL rtl/mxu_result.sv "s/assign gate_enable = .*;/assign gate_enable = 1'b1;/"

# Read against accumulate. The first copy gives the RTL's edges, so it passes.
run_case bank_conflict_term_removed PASS rtl/mxu_bank.sv "/| event_read_conflict;/d; s/| bank_hit$/| bank_hit;/"
run_case read_conflict_lost FAIL rtl/mxu_bank.sv \
  "s/event_read_conflict <= read_address_valid && crossbar_valid;/event_read_conflict <= 1'b0;/" \
  '^ERROR cycle [0-9]+: register 02 read 00000000, expected 00000004$'

# Power-up and reset
run_case bank_reset_term_removed FAIL rtl/mxu_bank.sv "s/assign clock_enable = reset$/assign clock_enable = 1'b0/" \
  '^ERROR cycle 1: bank 0 gate not clocked while active$'
run_start bank_reset_term_removed all-ones FAIL '^ERROR cycle 1: bank 0 gate not clocked while active$' \
  +verilator+rand+reset+1
run_case rotation_valid_reset_lost FAIL rtl/mxu_rotation.sv "s/valid <= 9'd0;/valid <= {valid[7:0], pivot_valid};/" \
  '^ERROR cycle [0-9]+: rotation gate clocked while idle$'

# Scan shift while busy
run_case scan_enable_tied_low FAIL rtl/mxu_clock_gate.sv "s/\.SE   (scan_enable)/.SE   (1'b0)/" \
  '^gating: scan shift while busy, .*, [0-9]+ errors$'

# Report the verdict
if [ "$misses" -eq 0 ]; then
  echo "gating negative: PASS, every copy gave the verdict it requires"
  exit 0
fi
echo "gating negative: FAIL, $misses misses"
exit 1
