#!/usr/bin/env bash
# Sign-off of a routed variant: the sign-off command and the project's own checks
#
# Usage: scripts/signoff_all.sh VARIANT [CORES] [GRADE] [CONFIG]
# GRADE is 983 (the default) or 1106, and CONFIG the sign-off configuration,
# by default the grade's. Runs every step even when one fails,
# prints a line for each, and exits non-zero when any step failed. The
# sign-off command records its figures in runs/signoff.csv.

set -u
variant=${1:?usage: scripts/signoff_all.sh VARIANT [CORES] [GRADE]}
cores=${2:-8}
grade=${3:-983}
case $grade in
  983) config=signoff/mxu.toml ;;
  1106) config=signoff/mxu_1106.toml ;;
  *) echo "signoff-all: GRADE is 983 or 1106, not $grade"; exit 1 ;;
esac
config=${4:-$config}
results=build/flow/results/asap7/mxu/$variant
failed=0
summary=()

# Run one step and note its verdict
step() {
  local name=$1
  shift
  echo "signoff-all: $name"
  if "$@"; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    failed=1
  fi
}

echo "signoff-all: $config on $variant"
step "sign-off command" signoff run $config -D variant=$variant -j $cores --record
step "floorplan and scan targets" make check-floorplan GRADE=$grade FLOW_VARIANT=$variant CHECK_ODB=$results/6_final.odb
step "clock insertion delay and skew" make clock-report GRADE=$grade FLOW_VARIANT=$variant CLOCK_ODB=$results/6_final.odb
step "SLVT share" make vt-report GRADE=$grade FLOW_VARIANT=$variant VT_ODB=$results/6_final.odb
step "scan flush" make scan GRADE=$grade FLOW_VARIANT=$variant SCAN_ODB=$results/6_final.odb
step "four-state reset" make xprop GRADE=$grade FLOW_VARIANT=$variant
step "hand-off views" make views GRADE=$grade FLOW_VARIANT=$variant

# Summarize
echo "signoff-all: summary for $variant at grade $grade"
printf '  %s\n' "${summary[@]}"
exit $failed
