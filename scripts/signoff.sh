#!/usr/bin/env bash
# Both levels from RTL to GDS, the sign-off command on each, then the project's own checks.
# The tile's sign-off and checks run beside the top's layout, which needs only the tile's views.
# Thread counts are fixed, since a stage repeats exactly only at the same count: 8 for the tile,
# 11 for the top (with the tile's sign-off on 4 cores beside it).
set -u
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "$out/$name.result"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" > "$out/$name.result"
  fi
  cat "$out/$name.result"
  tail -n 25 "$out/$name.log"
}

final_dbs=(TILE_CHECK_DB=build/gpm_tile/final/final.odb ARRAY_CHECK_DB=build/gpm_array/final/final.odb)
names=()

# the tile's layout, then its sign-off and checks beside the top's layout
names+=(tile-layout)
step tile-layout make tile THREADS=8
names+=(tile-signoff tile-checks tile-bench)
{
  step tile-signoff signoff run signoff/gpm_tile.toml -j 4 --record
  step tile-checks make checks-tile "${final_dbs[@]}"
  step tile-bench make check-tile-bench
} > "$out/tile-side.out" 2>&1 &
tile_side=$!
names+=(array-layout)
step array-layout make array THREADS=11
wait $tile_side
cat "$out/tile-side.out"

# the top's sign-off, every check, then the project's checks across the hierarchy
names+=(array-signoff array-checks flat-timing ir-tiles clock-window trunk-spacing bist-gates result-latency)
names+=(handoff-sdc check-handoff-sdc)
step array-signoff signoff run signoff/gpm_array.toml -j 12 --record
step array-checks make checks-array "${final_dbs[@]}"
step flat-timing make check-flat-timing
step ir-tiles make check-ir-tiles
step clock-window make check-clock-window
step trunk-spacing make check-trunk-spacing
step bist-gates make check-bist-gates
step result-latency make check-result-latency
step handoff-sdc make handoff-sdc
step check-handoff-sdc make check-handoff-sdc

for name in "${names[@]}"; do
  result=$(cut -d' ' -f1 "$out/$name.result" 2>/dev/null || echo FAIL)
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
