#!/usr/bin/env bash
# Formal check of the coefficient copies behind rotation mutant 19, and its spoiled counterpart

set -u
cd "$(dirname "$0")/.."

WORK=build/formal
SBY_FILE=formal/mutant_proof.sby
failures=0
mkdir -p "$WORK"

for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "formal: $tool is missing from PATH"
    echo "FORMAL FAIL"
    exit 1
  fi
done

# Shorten the rule I5 window from 16 to 9 cycles in a copy of the sequencer
SPOILED=$WORK/rtl_spoiled/mxu_sequencer.sv
mkdir -p "$(dirname "$SPOILED")"
sed -E 's/(PIVOT_WINDOW +=) 16;/\1 9;/' rtl/mxu_sequencer.sv > "$SPOILED"
changed=$(diff rtl/mxu_sequencer.sv "$SPOILED" | grep -c '^>')
if [ "$changed" -ne 1 ] || ! grep -q -E 'PIVOT_WINDOW += 9;' "$SPOILED"; then
  echo "formal: the spoiled copy of rtl/mxu_sequencer.sv could not be written"
  echo "FORMAL FAIL"
  exit 1
fi
echo "formal: spoiled copy $SPOILED has PIVOT_WINDOW = 9"

# Run one task of the .sby file, print its main lines, and leave its verdict
# and time in status and seconds
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  echo "formal: $task: started, log in $WORK/$task.log"
  sby -f -d "$WORK/$task" "$SBY_FILE" "$task" 2>&1 \
    | tee "$WORK/$task.log" \
    | grep --line-buffered -E 'Status returned|summary: +(failed assertion|reached cover|successful)|DONE' \
    | sed -u 's/^.*\] /  /'
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d ' ' -f 1 "$WORK/$task/status" 2> /dev/null || echo ERROR)
  echo "formal: $task: $status after $seconds s"
}

# Prove the assertions by k-induction on the real RTL
run_task proof
if [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$WORK/proof.log"; then
  echo "formal: proof: passed, unbounded"
else
  echo "formal: proof: not proved"
  failures=$((failures + 1))
fi

# Require a counterexample to coefficients_clean on the spoiled copy
run_task spoiled
failed_step=$(grep -m 1 -E 'failed assertion .*coefficients_clean .* step [0-9]+' "$WORK/spoiled.log" \
  | sed -E 's/.* step ([0-9]+)$/\1/')
if [ "$status" = FAIL ] && [ -n "$failed_step" ]; then
  echo "formal: spoiled: failed as expected, counterexample at step $failed_step"
else
  echo "formal: spoiled: no counterexample to coefficients_clean: MISS"
  failures=$((failures + 1))
fi

# Reach tainted coefficients and a ROT copy on the real RTL
run_task cover
if [ "$status" = PASS ]; then
  echo "formal: cover: both events reached"
else
  echo "formal: cover: an event was not reached"
  failures=$((failures + 1))
fi

# Report the verdict
if [ "$failures" -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "formal: $failures failing parts"
  echo "FORMAL FAIL"
  exit 1
fi
