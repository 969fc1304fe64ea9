#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
src=${SRC:?SRC must name a folder with rtl/ and tb/models/}
out=${OUT:?OUT must name a work folder}
sim=${SIM:?SIM must give the simulator command}
cases=${CASES:-"aresetn_sof aresetn_row5 aresetn_row6 aresetn_row7 aresetn_row8 realign tail_drop
tail_stall tail_sof_no_sol tail_eol_col0 tail_valid_low lag_arm lag_arm_early tail_drop_prompt
idle_drop_prompt realign_sweep drain_after_eof drain_idle_drop enable_after_eof aresetn_tail aresetn_lines3
sof_in_frame sof_restart lines_drain lines_drain_aresetn"}
# runs at once, and seconds a run
jobs=${JOBS:-1}
limit=${LIMIT:-1800}
bench=$here/repair_tb.sv

if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "JOBS must be 1 to 4"
  exit 2
fi

# the sources in the order of the fast grade's design file
order=$(grep -o 'build/fast/src/rtl/[A-Za-z0-9_]*\.sv' "$root/fast/design.json" | sed 's|.*/||')
if [ -z "$order" ]; then
  echo "no source order in $root/fast/design.json"
  exit 2
fi
files=""
for name in $order; do
  if [ ! -f "$src/rtl/$name" ]; then
    echo "missing $src/rtl/$name"
    exit 2
  fi
  files="$files $src/rtl/$name"
done
models=$(ls "$src"/tb/models/*.v 2>/dev/null)
if [ -z "$models" ]; then
  echo "no models in $src/tb/models"
  exit 2
fi
mkdir -p "$out" || exit 2

# a case with arguments runs once per set, named NAME+ARG=VALUE+...
prompt_offsets="0 1 2 3 4"
sweep_rows="0 1"
sweep_columns="0 3 768 1357 1534"
sweep_gaps="0 3"
# row:column of the sof inside the frame, blanking before the next frame
in_frame_places="0:5 1:5 1:700 1:1100 1:1400 1:1534"
in_frame_blanks="0 6000"
# FRAME_LINES before:after
line_changes="2:3 3:2 2:4"

expand() {
  case $1 in
    tail_drop_prompt|idle_drop_prompt)
      for offset in $prompt_offsets; do
        echo "$1+offset=$offset"
      done
      ;;
    realign_sweep)
      for gap in $sweep_gaps; do
        for row in $sweep_rows; do
          for column in $sweep_columns; do
            echo "$1+row=$row+column=$column+gap=$gap"
          done
        done
      done
      ;;
    sof_in_frame)
      for blank in $in_frame_blanks; do
        for place in $in_frame_places; do
          echo "$1+row=${place%%:*}+column=${place#*:}+blank=$blank"
        done
      done
      ;;
    sof_restart)
      for blank in $in_frame_blanks; do
        echo "$1+blank=$blank"
      done
      ;;
    lines_drain|lines_drain_aresetn)
      for change in $line_changes; do
        echo "$1+from=${change%%:*}+to=${change#*:}"
      done
      ;;
    *)
      echo "$1"
      ;;
  esac
}

runs=""
for name in $cases; do
  runs="$runs $(expand "$name")"
done

# one run in the background, stopped after $limit seconds
start_case() {
  name=$1
  log=$out/$name.log
  base=${name%%+*}
  arguments=$(echo "${name#"$base"}" | sed 's/+/ +/g')
  rm -f "$log" "$out/$name.status" "$out/$name.timeout"
  (
    began=$(date +%s)
    # shellcheck disable=SC2086
    $sim $files $models "$bench" "+case=$base" $arguments > "$log" 2>&1 &
    run=$!
    (
      waited=0
      while kill -0 "$run" 2>/dev/null; do
        if [ "$waited" -ge "$limit" ]; then
          touch "$out/$name.timeout"
          kill -TERM "$run"
          break
        fi
        sleep 1
        waited=$((waited + 1))
      done
    ) &
    guard=$!
    wait "$run"
    status=$?
    wait "$guard"
    ended=$(date +%s)
    echo "$status $((ended - began))" > "$out/$name.status"
  ) 2>> "$log" &
}

# the verdict of one log
judge() {
  name=$1
  log=$out/$name.log
  status=$(cut -d' ' -f1 "$out/$name.status" 2>/dev/null)
  seconds=$(cut -d' ' -f2 "$out/$name.status" 2>/dev/null)
  finals=$(grep -c '^REPAIR \(PASS\|FAIL\) ' "$log" 2>/dev/null)
  final=$(grep '^REPAIR \(PASS\|FAIL\) ' "$log" 2>/dev/null | tail -1)
  # an error before the final line comes from the design, such as an assertion
  error=$(sed -n '/^REPAIR /q;/^%\{0,1\}[Ee][Rr][Rr][Oo][Rr]/{N;s/\n[[:space:]]*/ /;p;q}' "$log" 2>/dev/null)
  echo "run: exit status ${status:-none}, ${seconds:-?} s" >> "$log"
  if [ -f "$out/$name.timeout" ]; then
    reason="time-out after $limit s"
  elif [ -z "$status" ]; then
    reason="no exit status"
  elif [ "${finals:-0}" -ne 1 ]; then
    reason="${finals:-0} REPAIR lines, simulator exit status $status${error:+, $error}"
  elif [ "$final" = "REPAIR PASS $name" ] && [ "$status" -eq 0 ]; then
    echo "$name pass"
    return 0
  elif [ "$final" = "REPAIR PASS $name" ]; then
    reason="simulator exit status $status${error:+: $error}"
  else
    case $final in
      "REPAIR FAIL $name: "*) reason=${final#"REPAIR FAIL $name: "}${error:+ (before it: $error)} ;;
      *) reason="final line names another case: $final" ;;
    esac
  fi
  echo "$name FAIL $reason"
  return 1
}

total=0
passed=0
batch=""
for name in $runs; do
  start_case "$name"
  batch="$batch $name"
  if [ "$(echo $batch | wc -w)" -ge "$jobs" ]; then
    wait
    for done_case in $batch; do
      total=$((total + 1))
      judge "$done_case" && passed=$((passed + 1))
    done
    batch=""
  fi
done
wait
for done_case in $batch; do
  total=$((total + 1))
  judge "$done_case" && passed=$((passed + 1))
done

echo "repair cases: $passed of $total pass"
[ "$passed" -eq "$total" ] && [ "$total" -gt 0 ]
