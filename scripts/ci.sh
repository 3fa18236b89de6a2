#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

mkdir -p build

step functional signoff run signoff/tge.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/signoff/ci
step placement make place
step placed-checks make check-placed
step reset-simulation make reset-sim
step return-simulation make return-sim return-sim-mutant
step early signoff run signoff/tge.toml --early build/tge/place/tge.odb -j "$cores" --out build/signoff/early
step floorplan make check-floorplan
step shift-exception make shift-exception-placed

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
