#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
[ $# -eq 1 ] || { echo "usage: sh fast/trace_clipped.sh WORK (the folder of a port_trace.sh comparison)"; exit 2; }

# the clipping run on both benches that scripts/port_trace.sh built, each
# side with its own bench; both runs must pass
status=0
for side in a b; do
  if [ ! -x "$1/$side/obj/ipp_tb" ]; then
    echo "trace_clipped: no bench build in $1/$side"
    exit 1
  fi
  "$1/$side/obj/ipp_tb" +test=clipped +period_ns=12.5 > "$1/$side/logs/test_clipped.log" 2>&1
done

digest_a=$(grep '^PORT_TRACE' "$1/a/logs/test_clipped.log")
digest_b=$(grep '^PORT_TRACE' "$1/b/logs/test_clipped.log")
pass_a=$(grep -c '^BENCH PASS$' "$1/a/logs/test_clipped.log")
pass_b=$(grep -c '^BENCH PASS$' "$1/b/logs/test_clipped.log")
if [ -z "$digest_a" ] || [ "$digest_a" != "$digest_b" ] || [ "$pass_a" != 1 ] || [ "$pass_b" != 1 ]; then
  echo "trace_clipped: test=clipped differs or failed: a '$digest_a' ($pass_a), b '$digest_b' ($pass_b)"
  status=1
else
  echo "trace_clipped: test=clipped same: $digest_a"
fi
if [ "$status" -eq 0 ]; then echo "trace_clipped: PASS"; else echo "trace_clipped: FAIL"; fi
exit "$status"
