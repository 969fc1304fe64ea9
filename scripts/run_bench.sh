#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
# SRC: a copy of the sources with rtl/ and tb/ (default: the release's own)
src=${SRC:-.}
# EXTRA: checkers bound into the design, such as tests/power/port_clocks.sv
extra=${EXTRA:-}
build=${OUT:-build/tb/bench}
jobs=${JOBS:-4}

runs="test=workload
test=gaps
test=stalls
test=protocol
test=aborts
test=aborts seed=2
test=frame_gap
test=weights
test=events
test=defects
test=axi
test=resets"

mkdir -p "$build/logs"
if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$build/obj" \
    -o ipp_tb -I"$src/rtl" "$src"/rtl/*.sv "$src"/tb/models/*.v "$src"/tb/ipp_tb.sv $extra > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 2
fi

passed=0
failed=0
total=0
old_ifs=$IFS
IFS='
'
for run in $runs; do
  IFS=$old_ifs
  name=$(echo "$run" | tr ' ' ',')
  args=$(echo "$run" | sed 's/[^ ]*/+&/g')
  log="$build/logs/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ipp_tb" $args +period_ns=12.5 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-20s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m1 '^ERROR' "$log" || echo "$last")
    printf '%-20s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$first"
  fi
done
printf 'runs took %.2f s together\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
