#!/usr/bin/env bash
# Usage: reset_values_unit.sh SRC_DIR OUT_DIR
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(cd "$1" && pwd) || { echo "reset values: FAIL no source folder $1"; exit 1; }
out=$2
test=$(cd "$(dirname "$0")/.." && pwd)/tests/cases/eco/reset_values_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"

# The RTL as SRC_DIR's design description lists it
if ! rtl=$(cd "$src" && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))'); then
  echo "reset values: FAIL no readable design.json in $src"
  exit 1
fi
macros=$(ls "$src"/sim/macros/*.v 2>/dev/null)
if [ -z "$macros" ]; then
  echo "reset values: FAIL no macro models in $src/sim/macros"
  exit 1
fi

# Build
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module reset_values_tb -Mdir "$out/obj" -o sim \
    $rtl $macros "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$test" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "reset values: FAIL build failed"
  exit 1
fi

# Run
timeout 110 "$out/obj/sim" > "$out/run.log" 2>&1
status=$?
grep -E '^reset values:|%Error|Assertion failed' "$out/run.log"
last=$(grep -v '^\s*$' "$out/run.log" | grep -v '^- ' | tail -1)
if [ $status -ne 0 ] || grep -qE 'FAIL|%Error|Assertion failed' "$out/run.log" \
    || [ "$last" != "reset values: PASS" ]; then
  [ $status -eq 124 ] && echo "reset values: FAIL run timed out after 110 s"
  exit 1
fi
exit 0
