#!/usr/bin/env bash
# The landing checks, in order; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
checks=${SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED ($(( $(date +%s) - start )) s)"
  fi
}

step unit scripts/unit_tests.sh
step signoff signoff run signoff/perentie_psa.toml --only "$checks" -j "$threads" --out build/signoff/ci
step flow make flow-ci THREADS="$threads"
step equivalence make equivalence THREADS="$threads"
step early make early
step four-state make four-state
step lane-start-unit make lane-start-unit
step lane-margin make lane-margin
step fast-bench make fast-bench THREADS="$threads"
step check-scripts make check-scripts-fail

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
