#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
src=build/eco2/src
build=build/eco2/bench_release
jobs=${JOBS:-4}
release_rtl=build/tapeout/src/rtl
patched_rtl=$src/rtl
all=0

usage() {
  echo "usage: sh eco2/bench_release_rtl.sh [--all] [--release-rtl DIR] [--patched-rtl DIR] [--out DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --all) all=1 ;;
    --release-rtl) [ $# -ge 2 ] || usage; release_rtl=$2; shift ;;
    --patched-rtl) [ $# -ge 2 ] || usage; patched_rtl=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; build=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# the patched copy must be current
if ! make --no-print-directory eco2-src > /dev/null; then
  echo "$src can't be made: make eco2-src failed"
  exit 2
fi
for dir in "$release_rtl" "$patched_rtl"; do
  if ! ls "$dir"/*.sv > /dev/null 2>&1; then
    echo "no RTL in $dir"
    exit 2
  fi
done

# release 1.5's bench on the RTL of one folder, one build at a time
build_bench() {
  name=$1
  rtl=$2
  rm -rf "$build/$name/logs"
  mkdir -p "$build/$name/logs"
  if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$build/$name/obj" \
      -o ipp_tb -I"$rtl" "$rtl"/*.sv $src/tb/models/*.v $src/tb/ipp_tb.sv > "$build/$name/build.log" 2>&1; then
    tail -20 "$build/$name/build.log"
    echo "$name rtl ($rtl): build failed"
    exit 2
  fi
}

# every error is printed, so that the checks can be counted
run_test() {
  bench=$1
  shift
  log=$1
  shift
  start=$(date +%s.%N)
  "$build/$bench/obj/ipp_tb" "$@" +period_ns=12.5 +max_errors=10000000 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
}

verdict() {
  if grep -q '^BENCH PASS$' "$1" && ! grep -q 'BENCH FAIL\|%Error' "$1"; then
    echo pass
  elif grep -q '^BENCH FAIL$' "$1"; then
    echo FAIL
  else
    echo "no verdict"
  fi
}

build_bench release "$release_rtl"
build_bench patched "$patched_rtl"

status=0
for name in release patched; do
  if [ "$name" = release ]; then rtl=$release_rtl; else rtl=$patched_rtl; fi
  log=$build/$name/logs/test_clipped.log
  run_test "$name" "$log" +test=clipped
  result=$(verdict "$log")
  printf '%-8s rtl %-26s clipped  %-10s %6.2f s  %d errors\n' "$name" "($rtl)" "$result" "$seconds" \
    "$(grep -c '^ERROR' "$log")"
  if [ "$name" = release ] && [ "$result" != FAIL ]; then
    echo "the release rtl does not fail the clipped run ($result)"
    status=1
  fi
  if [ "$name" = patched ] && [ "$result" != pass ]; then
    grep -m5 '^ERROR' "$log"
    status=1
  fi
done

# the checks that failed on the release rtl, by name
echo "new checks failed on the release rtl:"
grep '^ERROR cycle [0-9]*: CLIPPED ' "$build/release/logs/test_clipped.log" \
  | sed 's/^ERROR cycle [0-9]*: CLIPPED \([^:]*\):.*/\1/' | sort | uniq -c | awk '{printf "  %-16s %d\n", $2, $1}'

# the other runs on the release rtl, which may fail on ID and CLIPPED alone
if [ "$all" -eq 1 ]; then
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
  old_ifs=$IFS
  IFS='
'
  for run in $runs; do
    IFS=$old_ifs
    run_name=$(echo "$run" | tr ' ' ',')
    log="$build/release/logs/$(echo "$run_name" | tr '=,' '__').log"
    # shellcheck disable=SC2046
    run_test release "$log" $(echo "$run" | sed 's/[^ ]*/+&/g')
    printf '%-20s %-10s %6.2f s\n' "$run_name" "$(verdict "$log")" "$seconds"
  done
fi

# every failure on the release rtl must be a read of ID or a CLIPPED check
python3 eco2/clip_only.py --logs "$build/release/logs" --expect 0x49505011 --read 0x49505010 \
  --must-fail test_clipped | tee "$build/release/clip.rpt" || status=1

if [ "$status" -eq 0 ]; then
  echo "bench_release_rtl: PASS, the release rtl fails the clipped run on CLIPPED alone and the patched rtl passes"
else
  echo "bench_release_rtl: FAIL"
fi
exit "$status"
