#!/bin/sh
# Every bench run on two copies of the sources, with tests/power/port_trace.sv
# bound into the top: the digests of the output ports, cycle by cycle, must
# agree run by run. Exits 1 on any difference, a failed run or a missing
# digest.
# usage: port_trace.sh SRC_A SRC_B WORK
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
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
status=0
for side in a b; do
  if [ "$side" = a ]; then src=$1; else src=$2; fi
  mkdir -p "$3/$side/logs"
  if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$3/$side/obj" \
      -o ipp_tb -I"$src/rtl" "$src"/rtl/*.sv "$src"/tb/models/*.v "$src"/tb/ipp_tb.sv \
      tests/power/port_trace.sv > "$3/$side/build.log" 2>&1; then
    echo "port_trace: build of $src failed"
    exit 1
  fi
done
old_ifs=$IFS
IFS='
'
for run in $runs; do
  IFS=$old_ifs
  name=$(echo "$run" | tr ' =' '__')
  args=$(echo "$run" | sed 's/[^ ]*/+&/g')
  for side in a b; do
    # shellcheck disable=SC2086
    "$3/$side/obj/ipp_tb" $args +period_ns=12.5 > "$3/$side/logs/$name.log" 2>&1
  done
  digest_a=$(grep '^PORT_TRACE' "$3/a/logs/$name.log")
  digest_b=$(grep '^PORT_TRACE' "$3/b/logs/$name.log")
  pass_a=$(grep -c '^BENCH PASS$' "$3/a/logs/$name.log")
  pass_b=$(grep -c '^BENCH PASS$' "$3/b/logs/$name.log")
  if [ -z "$digest_a" ] || [ "$digest_a" != "$digest_b" ] || [ "$pass_a" != 1 ] || [ "$pass_b" != 1 ]; then
    echo "port_trace: $run differs or failed: a '$digest_a' ($pass_a), b '$digest_b' ($pass_b)"
    status=1
  else
    echo "port_trace: $run same: $digest_a"
  fi
done
if [ "$status" -eq 0 ]; then echo "port_trace: PASS, every run gives the same output trace"; else echo "port_trace: FAIL"; fi
exit "$status"
