#!/usr/bin/env bash
# Usage: reset_value_mutants.sh SRC_DIR OUT_DIR
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 SRC_DIR OUT_DIR" >&2
  exit 2
fi
src=$(cd "$1" && pwd)
out=$2
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"

# The ten bits that the patch sets in reset, each put back to 0 alone
mutants="cpl_timeout:24'h01_1E20:5 cpl_timeout:24'h01_1E20:9 cpl_timeout:24'h01_1E20:10 cpl_timeout:24'h01_1E20:11
  cpl_timeout:24'h01_1E20:12 crs_threshold:24'h00_4788:3 crs_threshold:24'h00_4788:7 crs_threshold:24'h00_4788:8
  crs_threshold:24'h00_4788:9 crs_threshold:24'h00_4788:10"

run_one() {
  register=$1
  value=$2
  bit=$3
  name=${register}_$bit
  copy=$out/$name/src
  mkdir -p "$out/$name"
  cp -r "$src" "$copy"
  hex=${value#24\'h}
  mutated=$(printf "%06X" $(( 0x${hex/_/} & ~(1 << bit) )))
  if ! grep -q "$register *<= $value;" "$copy/rtl/core_regs.sv"; then
    echo "reset value mutant $name: FAIL no reset value $value of $register in the sources"
    return 1
  fi
  sed -i "s/\($register *<= \)$value;/\124'h${mutated:0:2}_${mutated:2};/" "$copy/rtl/core_regs.sv"
  grep -q "$register *<= 24'h${mutated:0:2}_${mutated:2};" "$copy/rtl/core_regs.sv" || {
    echo "reset value mutant $name: FAIL the mutant was not written"; return 1; }
  if "$here/reset_values_unit.sh" "$copy" "$out/$name/unit" > "$out/$name/unit.log" 2>&1; then
    echo "reset value mutant $name ($register reset 0x$mutated): survived"
    return 1
  fi
  echo "reset value mutant $name ($register reset 0x$mutated): caught, $(grep -m1 'FAIL' "$out/$name/unit.log")"
}

pids=""
for mutant in $mutants; do
  IFS=: read -r register value bit <<< "$mutant"
  run_one "$register" "$value" "$bit" > "$out/${register}_$bit.result" 2>&1 &
  pids="$pids $!"
  while [ "$(jobs -r | wc -l)" -ge "${MUTANT_JOBS:-4}" ]; do sleep 1; done
done
failed=0
for pid in $pids; do
  wait "$pid" || failed=$((failed + 1))
done
cat "$out"/*.result
echo "reset value mutants: $((10 - failed)) of 10 caught"
[ "$failed" -eq 0 ]
