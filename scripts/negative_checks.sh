#!/usr/bin/env bash
# Own checks against spoiled inputs
#
# Usage: scripts/negative_checks.sh VARIANT GROUP
# Spoils a copy of the variant's placed database or synthesized netlist, or
# writes stand-in hand-off views, runs the group's own checks on it, and exits
# 1 when a check passes its spoiled input or fails without naming the fault.
# The groups are floorplan, scan, slvt, clock, xprop and views.

set -u
cd "$(dirname "$0")/.."
variant=${1:?usage: scripts/negative_checks.sh VARIANT GROUP}
group=${2:?usage: scripts/negative_checks.sh VARIANT GROUP}
results=build/flow/results/asap7/mxu/$variant
work=build/negative/$variant
misses=0
mkdir -p "$work"

# Write one spoiled copy of the placed database
spoil() {
  local kind=$1
  echo "negative: spoiling a copy of $results/3_place.odb ($kind)"
  if ! SPOIL=$kind SPOIL_ODB=$results/3_place.odb SPOIL_OUT=$work/mxu_$kind.odb \
      openroad -no_splash -exit -threads 2 tests/negative/spoil_database.tcl > "$work/spoil_$kind.log" 2>&1; then
    tail -5 "$work/spoil_$kind.log"
    echo "negative: the $kind copy could not be written: MISS"
    misses=$((misses + 1))
  fi
  grep '^spoil:' "$work/spoil_$kind.log" | sed 's/^/  /'
}

# Run a check that must fail, then look for each expected miss in its log
# Usage: expect_failure NAME PATTERN... -- COMMAND...
expect_failure() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$work/$name.log
  echo "negative: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "negative: $name: passed its spoiled input: MISS"
    misses=$((misses + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if grep -q -E -- "$pattern" "$log"; then
      grep -m 1 -E -- "$pattern" "$log" | sed 's/^/  failed as expected: /'
    else
      echo "negative: $name: failed, but no line matches '$pattern': MISS"
      misses=$((misses + 1))
    fi
  done
}

case $group in
  floorplan)
    spoil floorplan
    expect_failure floorplan \
      'check: utilization \.\.\. FAIL' \
      'check: macro count \.\.\. FAIL' \
      'check: macro edges \.\.\. FAIL' \
      'check: channel 0 \.\.\. FAIL' \
      'check: band quarter 0 \.\.\. FAIL' \
      'check: spare cells \.\.\. FAIL' \
      -- make check-floorplan FLOW_VARIANT="$variant" CHECK_ODB="$work/mxu_floorplan.odb" \
        CHECK_LOG=negative_floorplan
    ;;
  scan)
    spoil scan
    expect_failure scan_chains \
      'check: scan chains \.\.\. FAIL' \
      -- make check-floorplan FLOW_VARIANT="$variant" CHECK_ODB="$work/mxu_scan.odb" \
        CHECK_LOG=negative_scan
    expect_failure scan_flush \
      "chains differ from the order file" \
      'scan: simulation FAIL' \
      'SCAN FAIL' \
      -- scripts/scan_flush.sh "$work/mxu_scan.odb" "$results/scan_chains.txt"
    ;;
  slvt)
    spoil slvt
    expect_failure slvt \
      'SLVT share .* MISS' \
      -- make vt-report FLOW_VARIANT="$variant" VT_ODB="$work/mxu_slvt.odb"
    ;;
  clock)
    # The placed database has no clock tree yet
    expect_failure clock \
      'slow corner: insertion delay .* MISS' \
      -- make clock-report FLOW_VARIANT="$variant" CLOCK_ODB="$results/3_place.odb"
    ;;
  xprop)
    echo "negative: spoiling a copy of $results/1_2_yosys.v"
    if ! python3 tests/negative/spoil_netlist.py "$results/1_2_yosys.v" "$work/mxu_xprop.v" reg_ack; then
      echo "negative: the netlist copy could not be written: MISS"
      misses=$((misses + 1))
    fi
    expect_failure xprop \
      'reg_ack unknown' \
      'XPROP FAIL' \
      -- env XPROP_WORK="$work/xprop" scripts/xprop.sh "$work/mxu_xprop.v"
    ;;
  views)
    # The view checks read names and sizes only, so stand-in files serve.
    # Their names come from the check's own report on an empty folder.
    views=$work/views
    rm -rf "$views"
    mkdir -p "$views"
    expect_failure views_absent \
      'mxu\.lef missing: FAIL' \
      'VIEWS FAIL' \
      -- scripts/check_views.sh "$views"
    echo "negative: writing stand-in views into $views, mxu_fast.lib empty"
    for name in $(sed -n 's/^views: \(.*\) missing: FAIL$/\1/p' "$work/views_absent.log"); do
      echo "stand-in" > "$views/$name"
    done
    printf 'VERSION 5.8 ;\nEND LIBRARY\n' > "$views/mxu.lef"
    : > "$views/mxu_fast.lib"
    expect_failure views_empty \
      'mxu_fast\.lib 0 bytes, empty: FAIL' \
      '1 of [0-9]+ views missing or empty' \
      'VIEWS FAIL' \
      -- scripts/check_views.sh "$views"
    expect_failure views_load \
      'mxu\.lef holds no macro mxu: FAIL' \
      'VIEWS LOAD FAIL' \
      -- make -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$PWD/$work/flow" FLOW_VARIANT="$variant" NUM_CORES=2 run \
        RUN_SCRIPT="$PWD/scripts/views_load.tcl" RUN_LOG_NAME_STEM=negative_views_load \
        VIEW_DIR="$PWD/$views"
    ;;
  *)
    echo "negative: unknown group $group"
    exit 1
    ;;
esac

# Report the verdict
if [ "$misses" -eq 0 ]; then
  echo "negative: $group: PASS, every check failed on its spoiled input"
  exit 0
fi
echo "negative: $group: FAIL, $misses misses"
exit 1
