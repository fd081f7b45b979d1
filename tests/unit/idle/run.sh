#!/bin/sh
# usage: tests/unit/idle/run.sh [--late-read | --unsettled-final] [run ...]
# a run is a test name and its seed, for example wake:1
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${IDLE_BUILD:-$root/build/idle}
rtl_root=${IDLE_RTL_ROOT:-$root}
jobs=${IDLE_JOBS:-2}
cd "$root"

late_read=0
unsettled_final=0
if [ "$1" = "--late-read" ]; then
  late_read=1
  shift
elif [ "$1" = "--unsettled-final" ]; then
  unsettled_final=1
  shift
fi

sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$rtl_root")
bench="tests/unit/idle/idle_tb.sv tests/unit/idle/final_settled.sv"
name=idle_tb
if [ $late_read = 1 ]; then
  bench="$bench tests/unit/idle/late_read.sv"
  name=idle_late_read_tb
fi
mkdir -p "$build"

start=$(date +%s)
# IDLE_DEFINES can name other signals for the late read, for example -DLATE_TAKE=...
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT ${IDLE_DEFINES:-} \
  --timescale 1ns/1ps --top-module idle_tb --Mdir "$build/$name" -o "$name" \
  -I"$rtl_root/rtl" $sources "$rtl_root"/sim/*.v $bench > "$build/$name.build.log" 2>&1 || {
  tail -30 "$build/$name.build.log"
  exit 1
}
echo "built $name in $(( $(date +%s) - start )) s"

# one factor word taken a cycle after its read must trip the SRAM read assertion, and
# the same binary without the plusarg must pass
if [ $late_read = 1 ]; then
  "$build/$name/$name" +test=wake +seed=1 > "$build/late_read_control.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$build/late_read_control.log" | tail -n 1)" != "BENCH PASS" ] ||
     grep -q -e "BENCH FAIL" -e "%Error" "$build/late_read_control.log"; then
    echo "FAIL: the late-read bench fails without the late read, see $build/late_read_control.log"
    grep -e "ERROR" -e "%Error" "$build/late_read_control.log" | head -5
    exit 1
  fi
  "$build/$name/$name" +test=wake +seed=1 +late_read > "$build/late_read.log" 2>&1 || true
  grep -e "late read" -e "Assertion" "$build/late_read.log" | head -5
  if ! grep -q "late read forced" "$build/late_read.log"; then
    echo "FAIL: no read was taken late, see $build/late_read.log"
    exit 1
  fi
  forced_line=$(grep -n -m 1 "late read forced" "$build/late_read.log" | cut -d: -f1)
  assertion_line=$(grep -n -m 1 "Assertion failed" "$build/late_read.log" | cut -d: -f1)
  if [ -z "$assertion_line" ] || [ "$assertion_line" -lt "$forced_line" ]; then
    echo "FAIL: a read taken a cycle late did not trip an assertion, see $build/late_read.log"
    exit 1
  fi
  echo "PASS: the read taken a cycle late tripped an assertion, and the run without it passed"
  exit 0
fi

# a bit of the core state copy flipped just before the register port reads it must
# trip the settling check, and the same run without the plusarg must pass
if [ $unsettled_final = 1 ]; then
  "$build/$name/$name" +test=core_reset +seed=5 > "$build/unsettled_control.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$build/unsettled_control.log" | tail -n 1)" != "BENCH PASS" ] ||
     grep -q -e "BENCH FAIL" -e "%Error" "$build/unsettled_control.log"; then
    echo "FAIL: the core reset run fails without the flipped bit, see $build/unsettled_control.log"
    exit 1
  fi
  "$build/$name/$name" +test=core_reset +seed=5 +unsettled_final > "$build/unsettled.log" 2>&1 || true
  grep -e "unsettled final status" -e "core state copy" "$build/unsettled.log" | head -5
  forced_line=$(grep -n -m 1 "unsettled final status forced" "$build/unsettled.log" | cut -d: -f1)
  error_line=$(grep -n -m 1 "core state copy was read" "$build/unsettled.log" | cut -d: -f1)
  if [ -z "$forced_line" ] || [ -z "$error_line" ] || [ "$error_line" -lt "$forced_line" ]; then
    echo "FAIL: a core state copy read while unsettled did not trip the check, see $build/unsettled.log"
    exit 1
  fi
  echo "PASS: the core state copy read while unsettled tripped the check, and the run without it passed"
  exit 0
fi

[ $# -gt 0 ] || set -- wake:1 back_to_back:2 registers:3 abort:4 core_reset:5 mgmt_reset:6 tap_stall:7 framing:8 \
  abort_at_reset:9 reset_after_job:10 frame_error_before_reset:11 frame_error_after_reset:12
for run in "$@"; do
  echo "$run"
done | xargs -P "$jobs" -I RUN sh -c '
  test=${1%%:*}; seed=${1#*:}
  log="$2/$test.$seed.log"
  begin=$(date +%s.%N)
  "$2/idle_tb/idle_tb" +test=$test +seed=$seed +period_ns=0.888 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    printf "PASS %s seed %s %.1f s\n" "$test" "$seed" "$seconds"
  else
    printf "FAIL %s seed %s %.1f s\n" "$test" "$seed" "$seconds"
    grep -e "BENCH FAIL" -e "ERROR" -e "%Error" "$log" | head -8
  fi
' sh RUN "$build" | tee "$build/summary.txt"
! grep -q "^FAIL" "$build/summary.txt"
