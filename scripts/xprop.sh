#!/usr/bin/env bash
# Four-state reset check of mxu

set -euo pipefail

cd "$(dirname "$0")/.."

# Take an optional gate-level netlist; COLUMNS must match it
NETLIST=${1:-}
COLUMNS=${COLUMNS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

WORK=${XPROP_WORK:-build/xprop}
BENCH=tests/xprop/mxu_xprop_tb.v
MACRO_MODEL=tb/models/fakeregfile_128x64.sv
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
RESET_LENGTHS="3 1"

mkdir -p "$WORK"
failures=0

# List the RTL files of design.json
mapfile -t RTL_FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Collect the cell models; dff.v repeats three PDK flops without their UDPs
CELL_FILES=()
for model in "$CELL_MODELS"/*.v; do
  if [ "$(basename "$model")" != dff.v ]; then
    CELL_FILES+=("$model")
  fi
done

# Compile the bench against one design and run every reset length
simulate() {
  local name=$1
  shift
  echo "xprop: $name: compile"
  if ! iverilog -g2012 -gno-assertions -o "$WORK/$name.vvp" -s mxu_xprop_tb -P "mxu_xprop_tb.COLUMNS=$COLUMNS" \
      "$BENCH" "$@" > "$WORK/$name.iverilog.log" 2>&1; then
    grep -v "sorry: ifnone" "$WORK/$name.iverilog.log" | head -20
    echo "xprop: $name: compile failed"
    failures=$((failures + 1))
    return
  fi
  for cycles in $RESET_LENGTHS; do
    echo "xprop: $name: rst_n low for $cycles cycles"
    timeout 60 vvp -n "$WORK/$name.vvp" "+reset_cycles=$cycles" > "$WORK/$name.reset$cycles.log" 2>&1 || true
    grep -v '\$finish called' "$WORK/$name.reset$cycles.log" | sed "s/^/  /"
    if [ "$(grep -v '\$finish called' "$WORK/$name.reset$cycles.log" | tail -n 1)" != "XPROP PASS" ]; then
      failures=$((failures + 1))
    fi
  done
}

# Try Icarus on the RTL as written
echo "xprop: rtl: Icarus on the sources of design.json"
if iverilog -g2012 -gno-assertions -o "$WORK/rtl_direct.vvp" -s mxu "${RTL_FILES[@]}" "$MACRO_MODEL" "${CELL_FILES[@]}" \
    > "$WORK/rtl_direct.log" 2>&1; then
  RTL_DESIGN=("${RTL_FILES[@]}")
else
  grep -v "sorry: ifnone" "$WORK/rtl_direct.log" | head -3 | sed "s/^/  /"

  # Elaborate with Yosys instead, without the assertions
  echo "xprop: rtl: Icarus refuses the sources, elaborating with Yosys read_slang"
  yosys -q -l "$WORK/rtl_yosys.log" -p "
    read_liberty -lib $LIBERTY/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $LIBERTY/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $LIBERTY/fakeregfile_128x64.lib
    read_slang -G COLUMNS=$COLUMNS --top mxu ${RTL_FILES[*]}
    hierarchy -top mxu
    chformal -remove
    opt_clean
    write_verilog -noattr $WORK/mxu_rtl.v
  " > /dev/null
  RTL_DESIGN=("$WORK/mxu_rtl.v")
fi
simulate rtl "${RTL_DESIGN[@]}" "$MACRO_MODEL" "${CELL_FILES[@]}"

# Map the netlist's LVT and SLVT cells to the RVT models, the only ones
# shipped; a cell's function does not depend on its threshold voltage
if [ -n "$NETLIST" ]; then
  echo "xprop: netlist: $NETLIST"
  if [ ! -f "$NETLIST" ]; then
    echo "xprop: netlist: no such file"
    echo "XPROP FAIL"
    exit 1
  fi
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$NETLIST" > "$WORK/mxu_netlist.v"
  simulate netlist "$WORK/mxu_netlist.v" "$MACRO_MODEL" "${CELL_FILES[@]}"
fi

# Report the verdict
if [ "$failures" -eq 0 ]; then
  echo "XPROP PASS"
else
  echo "xprop: $failures failing runs"
  echo "XPROP FAIL"
  exit 1
fi
