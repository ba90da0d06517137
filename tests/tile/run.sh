#!/bin/sh
# Build and run the tile unit bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tile}
mkdir -p "$build"

timeout 120 python3 "$root/tests/tile/gen_vectors.py" --out "$build" ${TILE_RECORDS:+--records $TILE_RECORDS} ${TILE_SEED:+--seed $TILE_SEED}

timeout 300 verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tile_tb -Mdir "$build" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/grk_pkg.sv" \
  "$root/rtl/grk_coeff_pkg.sv" \
  "$root/rtl/grk_clock_gate.sv" \
  "$root/rtl/grk_mul.sv" \
  "$root/rtl/grk_poly_eval.sv" \
  "$root/rtl/grk_tile_mul.sv" \
  "$root/rtl/grk_tile_normal_index.sv" \
  "$root/rtl/grk_tile.sv" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
  "$root/tests/tile/tile_tb.sv"

timeout 60 "$build/Vtile_tb" +vectors="$build/vectors.txt"
