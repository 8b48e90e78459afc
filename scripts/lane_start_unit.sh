#!/usr/bin/env bash
# Usage: lane_start_unit.sh SRC_DIR OUT_DIR
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(cd "$1" && pwd)
out=$2
test=$(cd "$(dirname "$0")/.." && pwd)/tests/cases/eco/link_rx_lane_start_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"

# Build
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module link_rx_lane_start_tb -Mdir "$out/obj" -o sim \
    "$src/rtl/psa_pkg.sv" "$src/rtl/sync_cell.sv" "$src/rtl/reset_sync.sv" \
    "$src/rtl/async_fifo.sv" "$src/rtl/clock_gate.sv" "$src/rtl/link_rx.sv" \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$test" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "lane start: build failed"
  exit 1
fi

# Run
timeout 60 "$out/obj/sim" > "$out/run.log" 2>&1
status=$?
grep -E 'FAIL|PASS|%Error' "$out/run.log"
if [ $status -ne 0 ] || grep -qE 'FAIL|%Error' "$out/run.log" || ! grep -q 'lane start: .* PASS' "$out/run.log"; then
  exit 1
fi
exit 0
