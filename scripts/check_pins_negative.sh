#!/usr/bin/env bash
# Pin check against spoiled abstracts
#
# Usage: scripts/check_pins_negative.sh [LEF]
# Compares LEF (build/views/mxu.lef by default) with itself and requires
# PASS. Then writes copies under build/pins_work in which one signal pin is
# moved by one track, removed, given another layer or given a statement the
# check does not read, and requires FAIL for each. Exits 1 when any case
# gives the wrong verdict or its copy could not be written.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
lef=${1:-$root/build/views/mxu.lef}
lef=$(realpath -m "$lef")
cd "$root"
work=build/pins_work
check=scripts/check_pins.py
misses=0

# Check the input
if [ ! -f "$lef" ]; then
  echo "pins negative: no LEF at $lef, run make views first or name a LEF"
  echo "pins negative: FAIL"
  exit 1
fi
mkdir -p "$work"

# Pick the first signal pin and its first rectangle
pin=$(awk '$1 == "PIN" { name = $2 } $1 == "USE" && $2 == "SIGNAL" && name != "" { print name; exit }' "$lef")
if [ -z "$pin" ]; then
  echo "pins negative: no signal pin in $lef"
  echo "pins negative: FAIL"
  exit 1
fi
echo "pins negative: spoiling pin $pin of $lef in copies under $work"

# Run the check on one copy and compare its verdict and exit code with the
# expected one.
# Usage: run_case NAME EXPECTED COPY
run_case() {
  local name=$1
  local expected=$2
  local copy=$3
  local log=$work/$name.log

  # Make sure that the edit changed the copy
  if [ "$copy" != "$lef" ] && cmp -s "$lef" "$copy"; then
    echo "pins negative: $name: the edit changed nothing in $copy: MISS"
    misses=$((misses + 1))
    return
  fi

  # Run the check and read its verdict
  python3 "$check" "$lef" "$copy" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E -o -m 1 '^check-pins: (PASS|FAIL)' "$log" | sed 's/^check-pins: //')
  local first
  first=$(grep -v -E '^check-pins: (reading |(reference|other) has |PASS|FAIL)' "$log" | head -1 | sed 's/^check-pins: //')
  local passed=FAIL
  if [ "$status" -eq 0 ]; then
    passed=PASS
  fi
  if [ "$verdict" = "$expected" ] && [ "$passed" = "$expected" ]; then
    echo "pins negative: $name: $expected as required${first:+, $first}"
  else
    echo "pins negative: $name: ${verdict:-no verdict} with exit code $status where $expected is required, see $log: MISS"
    misses=$((misses + 1))
  fi
}

# Compare the LEF with itself
run_case unchanged PASS "$lef"

# Move the first rectangle of the pin by one track along its narrow side
awk -v pin="$pin" -v step=0.072 '
  function trim(value,  text) {
    text = sprintf("%.4f", value)
    sub(/0+$/, "", text)
    sub(/\.$/, "", text)
    return text
  }
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && !done && $1 == "RECT" {
    x1 = $2; y1 = $3; x2 = $4; y2 = $5
    if (x2 - x1 < y2 - y1) { x1 += step; x2 += step } else { y1 += step; y2 += step }
    sub(/RECT.*/, "RECT  " trim(x1) " " trim(y1) " " trim(x2) " " trim(y2) " ;")
    done = 1
  }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
' "$lef" > "$work/moved.lef"
run_case moved FAIL "$work/moved.lef"

# Remove the pin
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  !inside { print }
  $1 == "END" && $2 == pin { inside = 0 }
' "$lef" > "$work/removed.lef"
run_case removed FAIL "$work/removed.lef"

# Shift the first layer of the pin by two metals, which keeps the direction
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && !done && $1 == "LAYER" && $2 ~ /^M[0-9]+$/ {
    level = substr($2, 2) + 0
    level = level <= 7 ? level + 2 : level - 2
    sub(/LAYER M[0-9]+/, "LAYER M" level)
    done = 1
  }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
' "$lef" > "$work/layer.lef"
run_case layer FAIL "$work/layer.lef"

# Add a MUSTJOIN, which the check does not read and must not pass over
awk -v pin="$pin" '
  { print }
  $1 == "PIN" && $2 == pin { print "    MUSTJOIN " pin " ;" }
' "$lef" > "$work/unread.lef"
run_case unread FAIL "$work/unread.lef"

# Report the verdict
if [ "$misses" -eq 0 ]; then
  echo "pins negative: PASS, the check failed every spoiled copy and passed the unchanged LEF"
  exit 0
fi
echo "pins negative: FAIL, $misses misses"
exit 1
