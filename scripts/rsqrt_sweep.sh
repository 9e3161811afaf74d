#!/usr/bin/env bash
# Exhaustive sweep of mxu_rsqrt, on the RTL and on a spoiled copy

set -u
cd "$(dirname "$0")/.."

WORK=build/rsqrt
BENCH=tests/rsqrt/mxu_rsqrt_sweep.cpp
RTL=rtl/mxu_rsqrt.sv
failures=0
start=$(date +%s)
mkdir -p "$WORK"

for tool in verilator python3 make c++; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "rsqrt: $tool is missing from PATH"
    echo "RSQRT PROOF FAIL"
    exit 1
  fi
done

# Write the model's seed table for the bench
SEED_HEADER=$WORK/mxu_rsqrt_seed.h
if ! python3 - "$SEED_HEADER" > "$WORK/seed.log" 2>&1 <<'PYTHON'
import sys
sys.path.insert(0, "model")
from mxu_model import SEED
with open(sys.argv[1], "w") as header:
    header.write("// Seed table of model/mxu_model.py\n\n")
    header.write("static const uint64_t SEED[] = {\n")
    for value in SEED:
        header.write(f"  {value},\n")
    header.write("};\n")
PYTHON
then
  cat "$WORK/seed.log"
  echo "rsqrt: the seed table of model/mxu_model.py could not be read"
  echo "RSQRT PROOF FAIL"
  exit 1
fi
echo "rsqrt: seed table of model/mxu_model.py written to $SEED_HEADER"

# Lower the default seed, used for norm 2^24 alone, from 16384 to 16383
SPOILED=$WORK/spoiled/mxu_rsqrt.sv
mkdir -p "$(dirname "$SPOILED")"
sed -E "s/(default: +return 15'd)16384;/\116383;/" "$RTL" > "$SPOILED"
changed=$(diff "$RTL" "$SPOILED" | grep -c '^>')
if [ "$changed" -ne 1 ] || ! grep -q -E "default: +return 15'd16383;" "$SPOILED"; then
  echo "rsqrt: the spoiled copy of $RTL could not be written"
  echo "RSQRT PROOF FAIL"
  exit 1
fi
echo "rsqrt: spoiled copy $SPOILED has the default seed 16383"

# Build the bench against one copy of the module and run it; leave the
# sweep's last line in verdict
sweep() {
  local name=$1
  local source=$2
  local build=$WORK/$name/obj
  local seconds
  verdict=""
  seconds=$(date +%s)
  echo "rsqrt: $name: building $source, log in $WORK/$name/build.log"
  rm -rf "$build" "$WORK/$name/run.log"
  if ! verilator --cc --exe --build -j 1 --top-module mxu_rsqrt --Mdir "$build" -o sweep \
      -CFLAGS "-I$(pwd)/$WORK" "$source" "$(pwd)/$BENCH" > "$WORK/$name/build.log" 2>&1; then
    tail -n 20 "$WORK/$name/build.log" | sed 's/^/  /'
    echo "rsqrt: $name: build failed"
    return
  fi
  echo "rsqrt: $name: built in $(( $(date +%s) - seconds )) s, running, log in $WORK/$name/run.log"
  timeout 300 "$build/sweep" 2>&1 | tee "$WORK/$name/run.log" | sed -u 's/^/  /'
  verdict=$(tail -n 1 "$WORK/$name/run.log")
  echo "rsqrt: $name: ${verdict:-no verdict} after $(( $(date +%s) - seconds )) s"
}

# Sweep the RTL as written
mkdir -p "$WORK/clean"
sweep clean "$RTL"
if [ "$verdict" = "RSQRT SWEEP PASS" ]; then
  echo "rsqrt: clean: passed"
else
  echo "rsqrt: clean: did not pass"
  failures=$((failures + 1))
fi

# Require the spoiled copy to fail at norm 2^24 with bit 14 clear
sweep spoiled "$SPOILED"
witness=$(grep -m 1 -E '^ERROR norm 16777216: reciprocal 16383, .* bit 14 0,' "$WORK/spoiled/run.log" 2> /dev/null)
if [ "$verdict" = "RSQRT SWEEP FAIL" ] && [ -n "$witness" ]; then
  echo "rsqrt: spoiled: failed as required at norm 16777216 with bit 14 clear"
else
  echo "rsqrt: spoiled: no failure with bit 14 clear at norm 16777216: MISS"
  failures=$((failures + 1))
fi

# Report the verdict
echo "rsqrt: finished in $(( $(date +%s) - start )) s"
if [ "$failures" -eq 0 ]; then
  echo "RSQRT PROOF PASS"
else
  echo "rsqrt: $failures failing parts"
  echo "RSQRT PROOF FAIL"
  exit 1
fi
