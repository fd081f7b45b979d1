#!/bin/sh
# usage: tests/unit/ctrl/run.sh [case ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${CTRL_BUILD:-$root/build/ctrl}
cases=${CTRL_CASES:-$root/tests/cases}
engine=${CTRL_ENGINE:-}
cd "$root"
mkdir -p "$build"

if [ -n "$engine" ]; then
  sources="rtl/pte_pkg.sv $(ls rtl/*.sv | grep -v -e pte_pkg.sv -e pte_engine.sv) $engine"
else
  sources="rtl/pte_pkg.sv $(ls rtl/*.sv | grep -v -e pte_pkg.sv)"
fi
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
  --top-module ctrl_tb --Mdir "$build/obj" -o ctrl_tb \
  $sources sim/*.v tests/unit/ctrl/ctrl_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

[ $# -gt 0 ] || set -- white_port0 fail_silent_pair2
status=0
for name in "$@"; do
  "$build/obj/ctrl_tb" +cases="$cases" +case="$name" > "$build/$name.log" 2>&1 || true
  last=$(grep -v "^- " "$build/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -e "BENCH FAIL" -e "Assertion" -e "%Error" "$build/$name.log" | head -20
    status=1
  fi
done
exit $status
