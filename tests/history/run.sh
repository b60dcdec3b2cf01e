#!/bin/sh
# Builds and runs the history_copy unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/history"
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique \
  --top-module history_copy_tb --Mdir "$build/obj" -o history_copy_tb \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/history_ram.sv" \
  "$root/rtl/history_copy.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tests/history/history_copy_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
"$build/obj/history_copy_tb" +verilator+quiet +verilator+rand+reset+2 "$@" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
exit $status
