#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
src=build/eco1/src
build=build/eco1/bench_release
jobs=${JOBS:-4}
new_cases="7 8 9"
release_rtl=rtl
patched_rtl=$src/rtl
all=0

usage() {
  echo "usage: sh eco/bench_release_rtl.sh [--all] [--release-rtl DIR] [--patched-rtl DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --all) all=1 ;;
    --release-rtl) [ $# -ge 2 ] || usage; release_rtl=$2; shift ;;
    --patched-rtl) [ $# -ge 2 ] || usage; patched_rtl=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# the patched copy must be current
if ! make --no-print-directory eco-src > /dev/null; then
  echo "$src can't be made: make eco-src failed"
  exit 2
fi
for dir in "$release_rtl" "$patched_rtl"; do
  if ! ls "$dir"/*.sv > /dev/null 2>&1; then
    echo "no RTL in $dir"
    exit 2
  fi
done

# bench of the patched copy on the RTL of one folder
build_bench() {
  name=$1
  rtl=$2
  mkdir -p "$build/$name/logs"
  if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$build/$name/obj" \
      -o ipp_tb -I"$rtl" "$rtl"/*.sv $src/tb/models/*.v $src/tb/ipp_tb.sv > "$build/$name/build.log" 2>&1; then
    tail -20 "$build/$name/build.log"
    echo "$name rtl ($rtl): build failed"
    exit 2
  fi
}

# every mismatch is printed, so that the summary counts them all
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

count() {
  grep -c "$1" "$2"
}

# mismatches by case, then the columns of each line
summary() {
  awk '
    /^ERROR cycle [0-9]+: frame [0-9]+ case [0-9]+ (pixel|lag_out) / {
      gsub(/[(),:]/, " ")
      c = $7
      cases[c] = 1
      if (!((c, $5) in frame)) { frame[c, $5] = 1; frames[c]++ }
      if ($8 == "pixel") {
        pixels[c]++
        line[c, $10] = 1
        column[c, $10, $9] = 1
      } else {
        words[c]++
      }
    }
    END {
      for (c = 0; c < 64; c++) {
        if (!(c in cases)) continue
        lines = ""
        for (y = 0; y < 8; y++) if ((c, y) in line) lines = lines (lines == "" ? "" : ",") y
        printf "  c%d: %d pixels, %d lag words, %d frames", c, pixels[c], words[c], frames[c]
        if (pixels[c] > 0) printf ", lines %s", lines
        printf "\n"
        for (y = 0; y < 8; y++) {
          if (!((c, y) in line)) continue
          ranges = ""
          shown = 0
          more = 0
          for (x = 0; x < 1536; x++) {
            if (!((c, y, x) in column) || (c, y, x - 1) in column) continue
            last = x
            while ((c, y, last + 1) in column) last++
            if (shown < 8) {
              ranges = ranges " " (last > x ? x "-" last : x)
              shown++
            } else {
              more++
            }
          }
          if (more > 0) ranges = ranges " and " more " more"
          printf "    line %d columns%s\n", y, ranges
        }
      }
    }' "$1"
}

# the first mismatching pixels as column, line, expected, got
first_pixels() {
  grep '^ERROR cycle [0-9]*: frame [0-9]* case [0-9]* pixel (' "$1" | head -"$2" | awk '{
    gsub(/[(),:]/, " ")
    printf "  case %s column %s line %s: expected %s, got %s\n", $7, $9, $10, $16, $12
  }'
}

build_bench release "$release_rtl" &
release_build=$!
build_bench patched "$patched_rtl" &
patched_build=$!
built=0
wait "$release_build" || built=2
wait "$patched_build" || built=2
[ "$built" -eq 0 ] || exit 2

# one line a build
defects_run() {
  name=$1
  rtl=$2
  log=$build/$name/logs/defects.log
  run_test "$name" "$log" +test=defects
  result=$(verdict "$log")
  printf '%-8s rtl %-22s defects  %-10s %6.2f s  %d pixel and %d lag word mismatches, %d errors\n' \
    "$name" "($rtl)" "$result" "$seconds" "$(count ' pixel (' "$log")" "$(count ' lag_out word ' "$log")" \
    "$(count '^ERROR' "$log")"
}

status=0
release_log=$build/release/logs/defects.log
patched_log=$build/patched/logs/defects.log
defects_run release "$release_rtl"
release_verdict=$result
defects_run patched "$patched_rtl"
patched_verdict=$result

if grep -q '^ERROR' "$release_log"; then
  echo "release rtl mismatches:"
  summary "$release_log"
fi
if [ "$release_verdict" = pass ]; then
  echo "the release rtl passes the defects run"
  status=1
elif [ "$release_verdict" != FAIL ]; then
  echo "the release rtl run ended without a verdict"
  status=1
fi
for c in $new_cases; do
  if ! grep -q "^ERROR cycle [0-9]*: frame [0-9]* case $c pixel (" "$release_log"; then
    echo "no mismatch of case c$c on the release rtl"
    status=1
  fi
done

if [ "$patched_verdict" != pass ]; then
  echo "patched rtl mismatches:"
  summary "$patched_log"
  first_pixels "$patched_log" 20
  grep -m1 '^ERROR' "$patched_log"
  status=1
fi

# all runs of the patched bench on the patched rtl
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
  passed=0
  failed=0
  total=0
  old_ifs=$IFS
  IFS='
'
  for run in $runs; do
    IFS=$old_ifs
    run_name=$(echo "$run" | tr ' ' ',')
    log="$build/patched/logs/$(echo "$run_name" | tr '=,' '__').log"
    # shellcheck disable=SC2046
    run_test patched "$log" $(echo "$run" | sed 's/[^ ]*/+&/g')
    total=$(echo "$total + $seconds" | bc)
    result=$(verdict "$log")
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
      printf '%-20s pass  %6.2f s\n' "$run_name" "$seconds"
    else
      failed=$((failed + 1))
      printf '%-20s FAIL  %6.2f s  %s\n' "$run_name" "$seconds" "$(grep -m1 '^ERROR' "$log" || echo "$result")"
    fi
  done
  printf 'runs took %.2f s together\n' "$total"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] || status=1
fi

if [ "$status" -eq 0 ]; then
  echo "bench_release_rtl: PASS, the release rtl fails the new cases and the patched rtl passes"
else
  echo "bench_release_rtl: FAIL"
fi
exit "$status"
