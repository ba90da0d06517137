#!/bin/sh
# Build and run the control unit bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/control}
mkdir -p "$build"

timeout 300 verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module control_tb -Mdir "$build" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/grk_pkg.sv" \
  "$root/rtl/grk_sync.sv" \
  "$root/rtl/grk_reset_sync.sv" \
  "$root/rtl/grk_clock_gate.sv" \
  "$root/rtl/grk_gray_sync.sv" \
  "$root/rtl/grk_cmd_cdc.sv" \
  "$root/rtl/grk_apb_regs.sv" \
  "$root/rtl/grk_control.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
  "$root/tests/control/control_tb.sv"

timeout 60 "$build/Vcontrol_tb"
