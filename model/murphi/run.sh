#!/bin/sh
# Check the link message and tag pipeline models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# The link model ends in states with no successor once its traffic is spent, so
# it checks for stuck states only. The tag model always has an idle cycle.
failed=0
for entry in link_messages:stuck tag_pipeline:stuttering; do
  model=${entry%%:*}
  deadlock=${entry#*:}
  log=$build/$model.log

  if ! rumur --threads 2 --deadlock-detection $deadlock --pack-state off \
       --output "$build/$model.c" "$here/$model.m"; then
    echo "model: $model: rumur failed" >&2
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "model: $model: compile failed" >&2
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$build/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]* states\), .*/\1/p' "$log" | tail -n 1)

  if [ $status -eq 124 ]; then
    echo "model: $model: FAIL, not finished in $limit s (see $log)"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $model: FAIL after $seconds s, $states"
    sed -n '/error trace for the error/,+2p' "$log"
    echo "model: trace in $log"
    failed=1
  else
    echo "model: $model: pass, $states in $seconds s"
  fi
done

exit $failed
