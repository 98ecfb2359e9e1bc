#!/bin/sh
# Gather rates of the testbench's solo and short runs at other return depths.
# Usage: scripts/return_depth.sh DEPTH...
set -eu
status=0
cd "$(dirname "$0")/.."
[ $# -gt 0 ] || { echo "usage: $0 DEPTH..." >&2; exit 2; }

for depth in "$@"; do
  case "$depth" in
    8|9|10|11|12|13|14|15) ;;
    *) echo "return depth $depth is outside 8 to 15" >&2; exit 2 ;;
  esac
  work=build/return_depth/$depth
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i "s/localparam int RETURN_DEPTH = [0-9]*;/localparam int RETURN_DEPTH = $depth;/" "$work/rtl/pb_pkg.sv"
  grep -q "RETURN_DEPTH = $depth;" "$work/rtl/pb_pkg.sv" || { echo "could not set the depth" >&2; exit 1; }

  sources=$(sed "s|^rtl/|$work/rtl/|" tb/files.f)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" --top-module skate_pb_tb -j 8 $sources > "$work/build.log" 2>&1 \
    || { echo "depth $depth: the build failed, see $work/build.log" >&2; exit 1; }

  for run in "+test=solo +seed=2" "+test=short +seed=3"; do
    log="$work/$(echo "$run" | tr -c 'a-z0-9=\n' '_').log"
    "$work/obj/Vskate_pb_tb" $run +period_ns=0.943 > "$log" 2>&1 || true
    grep "^FIGURE gather" "$log" | sed "s/^/depth $depth, $run: /"
    if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
      echo "depth $depth, $run: failed, see $log" >&2
      status=1
    fi
  done
done
exit $status
