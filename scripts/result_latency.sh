#!/usr/bin/env bash
# Result latency of the top: the top bench's runs with tb/result_latency_tb.sv around them, which
# counts the cycles from a search's last refine read to its result on the res_ port. Fails above
# 32 cycles, when a run fails, or when no result was counted.
set -u
cd "$(dirname "$0")/.."

out=build/checks/result_latency
mkdir -p "$out"
limit=32
runs="sustained candidates mixed_sizes"

# RESULT_LATENCY_LIMIT may only lower the limit, to see the check fail on the design as it is
if [ "${RESULT_LATENCY_LIMIT:-$limit}" -lt "$limit" ] 2>/dev/null; then
  limit=$RESULT_LATENCY_LIMIT
fi

for tool in verilator python3; do
  command -v "$tool" >/dev/null 2>&1 || { echo "FAIL result latency: $tool is missing"; exit 1; }
done

read -r files bench < <(python3 -c '
import json
d = json.load(open("designs/gpm_array.json"))
print(",".join(d["files"]), ",".join(d["bench"]["files"]))') \
  || { echo "FAIL result latency: designs/gpm_array.json unreadable"; exit 1; }
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module result_latency_tb -Mdir "$out/obj" \
    tb/cell_models.v ${files//,/ } tb/fakeram_256x128.sv ${bench//,/ } tb/result_latency_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "FAIL result latency: the bench does not build"
  exit 1
fi

failed=0
worst=""
counted=0
for run in $runs; do
  log="$out/$run.log"
  timeout 300 "$out/obj/Vresult_latency_tb" "+test=$run" +period_ns=0.943 > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  figure=$(sed -n 's/^FIGURE result_latency_cycles \(-\{0,1\}[0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  count=$(sed -n 's/^FIGURE result_latency_counted \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log" || [ -z "$figure" ] || [ -z "$count" ]; then
    failed=$((failed + 1))
    echo "FAIL run $run: $(grep -m 3 -E 'FAIL|Error|error' "$log" | tr '\n' ' ')"
    continue
  fi
  echo "PASS run $run: $count results counted, worst $figure cycles"
  counted=$((counted + count))
  if [ "$count" -gt 0 ] && { [ -z "$worst" ] || [ "$figure" -gt "$worst" ]; }; then
    worst=$figure
  fi
done

if [ "$counted" -eq 0 ] || [ -z "$worst" ]; then
  echo "FAIL result latency: no result was counted"
  exit 1
fi
if [ "$worst" -gt "$limit" ]; then
  echo "FAIL result latency: $worst cycles from the last refine read, above $limit"
  failed=$((failed + 1))
else
  echo "PASS result latency: $worst cycles from the last refine read (at most $limit), $counted results"
fi
[ "$failed" -eq 0 ] && echo "PASS result latency runs" || { echo "FAIL result latency: $failed failed"; exit 1; }
