#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 25 "$out/$name.log"
}

# function sign-off of both levels
step tile-function signoff run signoff/gpm_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile-function"
step array-function signoff run signoff/gpm_array.toml --only lock,design,bench,coverage,mutants --out "$out/array-function"
step result-latency make check-result-latency

# tile flow through global placement, with its own checks
step tile-flow make tile-place
step tile-early signoff run signoff/gpm_tile.toml --early build/gpm_tile/place/placed.odb --out "$out/tile-early"
step tile-targets make check-targets-tile

# top level on its synthesized netlist
step array-synth make array-synth
step array-early signoff run signoff/gpm_array.toml --early build/gpm_array/synth/synth.v --out "$out/array-early"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
