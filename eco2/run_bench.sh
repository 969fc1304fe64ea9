#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
build=${OUT:-build/tb/bench}

# the 12 runs, then the clipping run on their build
sh scripts/run_bench.sh
status=$?
if [ "$status" -gt 1 ] || [ ! -x "$build/obj/ipp_tb" ]; then
  echo "no bench build in $build"
  exit 2
fi

log=$build/logs/test_clipped.log
start=$(date +%s.%N)
"$build/obj/ipp_tb" +test=clipped +period_ns=12.5 > "$log" 2>&1
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
  printf '%-20s pass  %6.2f s\n' test=clipped "$seconds"
else
  first=$(grep -m1 '^ERROR' "$log" || grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  printf '%-20s FAIL  %6.2f s  %s\n' test=clipped "$seconds" "$first"
  status=1
fi

if [ "$status" -eq 0 ]; then echo "13 runs pass"; else echo "13 runs: FAIL"; fi
exit "$status"
