#!/usr/bin/env bash
# Usage: [SEED=N] [CASES=N] [LATE_PERCENT=N] [STRICT_DROPS=1] lane_margin_unit.sh [--fourth-edge] SRC_DIR OUT_DIR [CORE_PERIOD_NS ...]
set -u
fourth=0
if [ "${1:-}" = "--fourth-edge" ]; then
  fourth=1
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--fourth-edge] SRC_DIR OUT_DIR [CORE_PERIOD_NS ...]" >&2
  exit 2
fi
src=$(cd "$1" && pwd)
out=$2
shift 2
periods=${*:-0.9412 0.8421}
seed=${SEED:-1}
cases=${CASES:-100}
late=${LATE_PERCENT:-50}
strict=
if [ "${STRICT_DROPS:-0}" = 1 ]; then
  strict=+strict_drops
fi
cases_dir=$(cd "$(dirname "$0")/.." && pwd)/tests/cases/eco
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"

# Lane start on the fourth alive edge instead of the fifth
link_rx=$src/rtl/link_rx.sv
if [ $fourth -eq 1 ]; then
  link_rx=$out/link_rx_fourth_edge.sv
  sed "s/LANE_EDGES = 3'd4;/LANE_EDGES = 3'd3;/" "$src/rtl/link_rx.sv" > "$link_rx"
  if ! grep -q "LANE_EDGES = 3'd3;" "$link_rx"; then
    echo "lane margin: no LANE_EDGES = 3'd4 in $src/rtl/link_rx.sv"
    exit 1
  fi
fi

# Build, with the late synchronizer model in place of sync_cell
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module link_rx_lane_margin_tb -Mdir "$out/obj" -o sim \
    "$src/rtl/psa_pkg.sv" "$cases_dir/sync_cell_late.sv" "$src/rtl/reset_sync.sv" \
    "$src/rtl/async_fifo.sv" "$src/rtl/clock_gate.sv" "$link_rx" \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cases_dir/link_rx_lane_margin_tb.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "lane margin: build failed"
  exit 1
fi

# Runs, one per core period
failed=0
for period in $periods; do
  log=$out/run_$period.log
  timeout 60 "$out/obj/sim" +period_ns="$period" +seed="$seed" +cases="$cases" \
    +late_percent="$late" $strict > "$log" 2>&1
  status=$?
  result=$(grep -E '^lane margin: ' "$log" | tail -1)
  if [ $status -ne 0 ] || grep -qE 'FAIL|%Error' "$log" || ! echo "$result" | grep -q ': PASS$'; then
    grep -E 'FAIL|%Error' "$log" | grep -v '^lane margin: ' | head -8
    echo "${result:-lane margin: period $period ns, seed $seed: FAIL (exit $status, no result line)}"
    failed=1
  else
    echo "$result"
  fi
done
exit $failed
