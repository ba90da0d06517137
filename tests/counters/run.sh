#!/bin/sh
# Build and run the counter crossing bench, in functional and in test mode
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/counters}
rtl=${GRK_COUNTERS_RTL:-$root/rtl}
mkdir -p "$build"

# grk_sync_window.sv stands in for rtl/grk_sync.sv
timeout 300 verilator --binary --timing -j 2 --timescale 1ns/1ps --sched-zero-delay --top-module counters_tb -Mdir "$build" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$rtl/grk_pkg.sv" \
  "$root/tests/counters/grk_sync_window.sv" \
  "$rtl/grk_reset_sync.sv" \
  "$rtl/grk_clock_gate.sv" \
  "$rtl/grk_gray_sync.sv" \
  "$rtl/grk_cmd_cdc.sv" \
  "$rtl/grk_apb_regs.sv" \
  "$rtl/grk_control.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
  "$root/tests/counters/counters_tb.sv"

echo "functional mode"
timeout 300 "$build/Vcounters_tb" +verilator+seed+1
echo "test mode"
timeout 300 "$build/Vcounters_tb" +verilator+seed+2 +test_mode=1
