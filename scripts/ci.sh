#!/usr/bin/env bash
# landing checks
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-4}

results=build/ci/results.txt
rm -f "$results"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "$name pass" >> "$results"
    printf '%-14s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    echo "$name FAIL" >> "$results"
    printf '%-14s FAIL  %5d s  (see %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -5 "$log" | sed 's/^/    /'
  fi
}

verdict() {
  local log=$1
  grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log" && ! grep -q '^SIGNOFF FAIL' "$log"
}

function_checks() {
  signoff run signoff/ipp.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/signoff_function
}

eco_function_checks() {
  make eco-src && signoff run signoff/ipp_eco1.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/signoff_eco1_function
}

early_checks() {
  signoff run signoff/ipp.toml --early build/layout/scan_stitch.def -j "$jobs" --out build/ci/signoff_early
}

compact_early_checks() {
  signoff run signoff/ipp_compact.toml --early build/compact/layout/scan_stitch.def -j "$jobs" --out build/ci/signoff_compact_early
}

lowpower_early_checks() {
  signoff run signoff/ipp_low_power.toml --early build/lowpower/layout/scan_stitch.def -j "$jobs" --out build/ci/signoff_low_power_early
}

tapeout_early_checks() {
  signoff run signoff/ipp_tapeout.toml --early build/tapeout/layout/scan_stitch.def -j "$jobs" --out build/ci/signoff_tapeout_early
}

# release 1.4 through global placement, its equivalence and early run, beside
# the other steps
tapeout_steps() {
  step tp-layout make tapeout-ci-place THREADS="$jobs"
  step tp-equiv make tapeout-equiv THREADS="$jobs"
  step tp-early tapeout_early_checks
}

# release 1.5: the new cases on release 1.4's sources and on the patched
# ones, and the bench and mutants of the patched sources through the
# sign-off command, beside the other steps
eco2_function_checks() {
  signoff run signoff/ipp_eco2.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/signoff_eco2_function
}

eco2_steps() {
  step eco2-case make eco2-bench-case
  step eco2-function eco2_function_checks
}

# release 1.6: the fast grade through global placement, its equivalence and
# early run, the bench and mutants of its sources, and the repair's directed
# cases on its sources and on the sources without the repair, beside the
# other steps
fast_function_checks() {
  signoff run signoff/ipp_fast.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/signoff_fast_function
}

fast_early_checks() {
  signoff run signoff/ipp_fast.toml --early build/fast/layout/scan_stitch.def -j "$jobs" --out build/ci/signoff_fast_early
}

fast_steps() {
  step fast-function fast_function_checks
  step fast-repair make fast-repair fast-repair-case fast-repair2-case
  step fast-layout make fast-ci-place THREADS="$jobs"
  step fast-equiv make fast-equiv THREADS="$jobs"
  step fast-early fast_early_checks
}

make tapeout-src > build/ci/tapeout_src.log 2>&1
make eco2-src > build/ci/eco2_src.log 2>&1
make fast-src > build/ci/fast_src.log 2>&1
eco2_steps > build/ci/eco2_steps.txt &
eco2_pid=$!
fast_steps > build/ci/fast_steps.txt &
fast_pid=$!
tapeout_steps > build/ci/tapeout_steps.txt &
tapeout_pid=$!

step function function_checks
step eco-function eco_function_checks
step eco-bench make eco-bench
step layout make ci-place
step equivalence make equiv-place PLACED_NETLIST=build/layout/scan_stitch.v
step early early_checks
step scan make check-scan SCAN_NETLIST=build/layout/scan_stitch.v
step reset-x make check-reset-x
step reset-random make check-reset-random
step compact-layout make compact-ci-place
step compact-equiv make compact-equiv
step compact-early compact_early_checks
step lp-bench make lowpower-bench lowpower-assert-case
step lp-trace make lowpower-trace lowpower-trace-case
step lp-layout make lowpower-ci-place
step lp-equiv make lowpower-equiv
step lp-early lowpower_early_checks

wait "$tapeout_pid"
wait "$eco2_pid"
wait "$fast_pid"
cat build/ci/tapeout_steps.txt build/ci/eco2_steps.txt build/ci/fast_steps.txt
passed=$(grep -c ' pass$' "$results")
failed=$(grep -c ' FAIL$' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 27 ]
