#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
[ $# -eq 3 ] || { echo "usage: sh eco2/trace_clipped.sh RTL_A RTL_B WORK"; exit 2; }
src=build/eco2/src
jobs=${JOBS:-4}

# release 1.5's bench on both sides, which may both fail but must fail alike
status=0
for side in a b; do
  if [ "$side" = a ]; then rtl=$1; else rtl=$2; fi
  rm -rf "$3/$side/logs"
  mkdir -p "$3/$side/logs"
  if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$3/$side/obj" \
      -o ipp_tb -I"$rtl" "$rtl"/*.sv $src/tb/models/*.v $src/tb/ipp_tb.sv tests/power/port_trace.sv \
      > "$3/$side/build.log" 2>&1; then
    echo "trace_clipped: build of $rtl failed"
    exit 1
  fi
  log=$3/$side/logs/test_clipped.log
  # the digest is printed at the end, which a failed run reaches only when
  # the simulator's error limit lets it go on
  "$3/$side/obj/ipp_tb" +test=clipped +period_ns=12.5 +max_errors=10000000 +verilator+error+limit+1000000 \
    > "$log" 2>&1
  if ! grep -q '^run clipped: ' "$log" || ! grep -q '^BENCH PASS$\|^BENCH FAIL$' "$log"; then
    echo "trace_clipped: the run on $rtl ended early"
    status=1
  fi
done

digest_a=$(grep '^PORT_TRACE' "$3/a/logs/test_clipped.log")
digest_b=$(grep '^PORT_TRACE' "$3/b/logs/test_clipped.log")
grep '^ERROR' "$3/a/logs/test_clipped.log" > "$3/a/errors.txt"
grep '^ERROR' "$3/b/logs/test_clipped.log" > "$3/b/errors.txt"
if [ -z "$digest_a" ] || [ "$digest_a" != "$digest_b" ]; then
  echo "trace_clipped: test=clipped differs: a '$digest_a', b '$digest_b'"
  status=1
elif ! cmp -s "$3/a/errors.txt" "$3/b/errors.txt"; then
  echo "trace_clipped: test=clipped gives the same ports but other errors"
  status=1
else
  echo "trace_clipped: test=clipped same: $digest_a, $(wc -l < "$3/a/errors.txt") errors on both"
fi
if [ "$status" -eq 0 ]; then echo "trace_clipped: PASS"; else echo "trace_clipped: FAIL"; fi
exit "$status"
