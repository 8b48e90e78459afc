#!/usr/bin/env bash
# Four-state runs from X: the testbench's workload, then the output monitor.
# Arguments are defines for the monitor, and with any given the workload is skipped.
set -u
cd "$(dirname "$0")/.."
: "${FOURSTATE_SIM:?the simulator command line comes from tools/tools.mk}"
design=${DESIGN_JSON:-design.json}
out=build/four_state
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Sources
python3 -c '
import json
design = json.load(open("'"$design"'"))
print("\n".join(design["files"]))' > "$out/rtl.f"
ls sim/macros/*.v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$out/rtl.f"
python3 -c '
import json
print("\n".join(json.load(open("'"$design"'"))["bench"]["files"]))' > "$out/bench.f"

defines=""
for name in "$@"; do defines="$defines +define+$name"; done
status=0

# Workload from X
if [ $# -eq 0 ]; then
  $FOURSTATE_SIM -f "$out/rtl.f" -f "$out/bench.f" --top perentie_psa_tb +test=workload > "$out/workload.log" 2>&1
  result=$?
  if [ $result -ne 0 ] || grep -qE 'ERROR|FAIL' "$out/workload.log"; then
    echo "four-state workload: FAIL (exit $result)"
    grep -m5 -E 'ERROR|FAIL|[Ee]rror' "$out/workload.log"
    status=1
  else
    echo "four-state workload: PASS"
  fi
fi

# Control outputs after reset
$FOURSTATE_SIM $defines -f "$out/rtl.f" tests/cases/four_state/monitor_tb.sv --top four_state_monitor_tb \
  > "$out/monitor.log" 2>&1
result=$?
grep -E '^(FAIL|four-state:)' "$out/monitor.log"
if [ $result -ne 0 ] || ! grep -q 'four-state: 9 passed, 0 failed' "$out/monitor.log"; then
  echo "four-state monitor: FAIL (exit $result)"
  status=1
fi
exit $status
