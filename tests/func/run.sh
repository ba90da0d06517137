#!/bin/bash
# Build the function pipeline bench and run it once per seed
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FUNC_BUILD:-$root/build/func}
segments=${FUNC_SEGMENTS:-}
rtl=$root/rtl
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3 4 5)
fi
mkdir -p "$build"

# A build for other table sizes takes a copy of the package
package=$rtl/grk_pkg.sv
if [ -n "$segments" ]; then
  package=$build/grk_pkg.sv
  sed -E "s/(localparam int SEGMENTS = )[0-9]+;/\1$segments;/" "$rtl/grk_pkg.sv" > "$package"
  if ! grep -q "localparam int SEGMENTS = $segments;" "$package"; then
    echo "build FAIL: could not set SEGMENTS to $segments"
    exit 1
  fi
fi

if ! timeout 600 verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module func_tb -Mdir "$build/obj" \
    "$package" "$rtl/grk_coeff_pkg.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
    "$rtl/grk_clock_gate.sv" "$rtl/grk_mul.sv" "$rtl/grk_poly_eval.sv" "$rtl"/grk_func_*.sv \
    "$root/tests/func/func_tb.sv" > "$build/build.log" 2>&1; then
  echo "build FAIL: see $build/build.log"
  exit 1
fi

# Vectors use the package's latencies and the build's table size
passed=0
failed=0
for seed in "${seeds[@]}"; do
  run=$build/seed_$seed
  generate=(python3 "$root/tests/func/gen_vectors.py" --out "$run" --seed "$seed")
  if [ -n "$segments" ]; then
    generate+=(--segments "$segments")
  fi
  if timeout 300 "${generate[@]}" > "$run.log" 2>&1 &&
     (cd "$run" && timeout 120 "$build/obj/Vfunc_tb") >> "$run.log" 2>&1 &&
     grep -q '^PASS$' "$run.log"; then
    passed=$((passed + 1))
    echo "seed $seed PASS: $(grep '^func_tb:' "$run.log")"
  else
    failed=$((failed + 1))
    echo "seed $seed FAIL: see $run.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
