#!/bin/sh
# The assertions of the power patch and the macro clock check of
# tests/power/port_clocks.sv must fire: each case copies the patched
# sources, lets one queue's pointer wrap an entry late, points port 1 of the
# lag macros at port 0's address or holds a macro gate open, runs the
# workload, and expects that assertion or check to fail. Exits 1 unless every
# case fails on its own assertion.
# usage: assert_case.sh SRC WORK
set -u
src=$1
work=$2
jobs=${JOBS:-4}
rm -rf "$work"
mkdir -p "$work"
status=0

# name, file, assertion, text, replacement
while IFS='|' read -r name file assertion text replacement; do
  [ -z "$name" ] && continue
  case_dir="$work/$name"
  mkdir -p "$case_dir"
  cp -r "$src/rtl" "$src/tb" "$case_dir/"
  before=$(cksum < "$case_dir/rtl/$file")
  sed -i "s/$text/$replacement/" "$case_dir/rtl/$file"
  if [ "$(cksum < "$case_dir/rtl/$file")" = "$before" ]; then
    echo "assert_case: $name: the mutation did not apply"
    status=1
    continue
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -j "$jobs" --top-module ipp_tb -Mdir "$case_dir/obj" \
      -o ipp_tb -I"$case_dir/rtl" "$case_dir"/rtl/*.sv "$case_dir"/tb/models/*.v "$case_dir"/tb/ipp_tb.sv \
      tests/power/port_clocks.sv > "$case_dir/build.log" 2>&1; then
    echo "assert_case: $name: build failed"
    status=1
    continue
  fi
  "$case_dir/obj/ipp_tb" +test=workload +period_ns=12.5 > "$case_dir/run.log" 2>&1
  if grep -q "Assertion failed in [^ ]*\.$assertion\|$assertion: " "$case_dir/run.log"; then
    echo "assert_case: $name: $assertion fired: $(grep -m1 "Assertion failed in [^ ]*\.$assertion\|$assertion: " "$case_dir/run.log")"
  else
    echo "assert_case: $name: $assertion did not fire"
    status=1
  fi
done <<'CASES'
fill_tail|ipp_lag.sv|fill_pointers|fill_tail == 3'(FILL_DEPTH - 1) ? 3'd0|fill_tail == 3'(FILL_DEPTH) ? 3'd0
update_head|ipp_lag.sv|update_pointers|update_head == 2'(UPDATE_DEPTH - 1) ? 2'd0|update_head == 2'(UPDATE_DEPTH) ? 2'd0
queue_tail|ipp_row_delay.sv|queue_pointers|tail == 2'(QUEUE_DEPTH - 1) ? 2'd0|tail == 2'(QUEUE_DEPTH) ? 2'd0
port_booking|ipp_lag.sv|port_booking|.p1_addr   (read_addr|.p1_addr   (write_addr
gate_open|ipp_sram.sv|port_clocks|(!csb0 |(1'b1 
CASES

if [ "$status" -eq 0 ]; then
  echo "assert_case: PASS, every assertion fired on its broken case"
else
  echo "assert_case: FAIL"
fi
exit "$status"
