#!/usr/bin/env bash
# Unit tests of the RTL units: each tests/cases/unit/NAME_tb.sv is built in
# Verilator against the whole RTL and run once. A test passes only if it
# exits 0, prints no FAIL or error line, and its last line says it passed.
set -u
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
jobs=${UNIT_JOBS:-4}

run_one() {
  name=$1
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$name" -Mdir "$dir" -o sim \
      $rtl sim/macros/*.v $cells "tests/cases/unit/$name.sv" > "$dir/build.log" 2>&1; then
    echo "$name: build failed"
    return 1
  fi
  timeout 120 "$dir/sim" > "$dir/run.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$dir/run.log" | grep -v '^\s*$' | tail -1)
  if [ $status -ne 0 ] || grep -qE 'FAIL|%Error|Assertion failed' "$dir/run.log" \
      || ! echo "$last" | grep -qE 'PASS|1 passed, 0 failed'; then
    echo "$name: failed ($last)"
    return 1
  fi
  echo "$name: passed"
}
export -f run_one
export out rtl cells

names=$(ls tests/cases/unit/*_tb.sv | xargs -n1 basename | sed 's/\.sv$//')
results=$(printf '%s\n' $names | xargs -P "$jobs" -I{} bash -c 'run_one {}')
echo "$results"
passed=$(echo "$results" | grep -c ': passed$')
failed=$(echo "$results" | grep -vc ': passed$')
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
