#!/usr/bin/env bash
# Presence check of the mxu hand-off views
#
# Usage: scripts/check_views.sh VIEW_DIR
# Prints each expected view with its size in bytes, one a line, and exits 1
# when any view is missing or empty.

set -u
dir=${1:?usage: scripts/check_views.sh VIEW_DIR}
views=(
  mxu.gds
  mxu.lef
  mxu.v
  mxu.spef
  mxu_slow.lib
  mxu_fast.lib
  mxu_func.sdc
  mxu_shift.sdc
  mxu_scan_chains.txt
)
missing=0

# Look at the folder
echo "views: checking ${#views[@]} views in $dir"
if [ ! -d "$dir" ]; then
  echo "views: no such folder: $dir"
  echo "VIEWS FAIL"
  exit 1
fi

# Size each view
for view in "${views[@]}"; do
  path=$dir/$view
  if [ ! -f "$path" ]; then
    echo "views: $view missing: FAIL"
    missing=$((missing + 1))
    continue
  fi
  size=$(stat -L -c %s "$path")
  if [ "$size" -eq 0 ]; then
    echo "views: $view 0 bytes, empty: FAIL"
    missing=$((missing + 1))
    continue
  fi
  echo "views: $view $size bytes"
done

# Report the verdict
if [ "$missing" -ne 0 ]; then
  echo "views: $missing of ${#views[@]} views missing or empty"
  echo "VIEWS FAIL"
  exit 1
fi
echo "VIEWS PASS"
