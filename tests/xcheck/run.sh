#!/usr/bin/env bash
# Four-state reset check of grk_top under Icarus
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GRK_XCHECK_BUILD:-$root/build/xcheck}

fail() {
  echo "xcheck FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$build" || fail "cannot create $build"

# The kit's fakeram models OR every write into the old word, which would keep a cleared
# record unknown, and Icarus cannot parse their specify blocks. We simulate copies with
# the write corrected and the specify blocks removed.
kit=$FLOW_HOME/platforms/asap7/verilog
for ram in fakeram7_256x256 fakeram_256x128; do
  [ -f "$kit/$ram.v" ] || fail "$kit/$ram.v not found"
  sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/$ram.v" > "$build/$ram.v"
  if grep -q 'wd_in) *|' "$build/$ram.v" || ! grep -q '<= (wd_in);' "$build/$ram.v" || grep -q specify "$build/$ram.v"; then
    fail "could not correct $ram"
  fi
done

# Packages first
rtl_dir=${GRK_XCHECK_RTL:-$root/rtl}
for file in grk_pkg.sv grk_coeff_pkg.sv grk_top.sv; do
  [ -f "$rtl_dir/$file" ] || fail "$rtl_dir/$file not found"
done
rtl=("$rtl_dir/grk_pkg.sv" "$rtl_dir/grk_coeff_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$file" in
    */grk_pkg.sv|*/grk_coeff_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

clock_gate=$root/tb/models/ICGx2_ASAP7_75t_L.v
bench=$root/tests/xcheck/xcheck_tb.sv
[ -f "$clock_gate" ] || fail "$clock_gate not found"
[ -f "$bench" ] || fail "$bench not found"

start=$(date +%s)
if ! timeout 300 iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
    "${rtl[@]}" "$build/fakeram7_256x256.v" "$build/fakeram_256x128.v" "$clock_gate" "$bench" \
    > "$build/build.log" 2>&1; then
  fail "Icarus could not build the design, see $build/build.log: $(grep -v -m 1 'warning\|constant selects' "$build/build.log")"
fi

timeout 900 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m 1 '^XCHECK ' "$build/xcheck.log")

if [ $code -ne 0 ] || [ -z "$verdict" ]; then
  fail "simulation ended with code $code and no verdict after $seconds s, see $build/xcheck.log"
fi
case "$verdict" in
  "XCHECK PASS"*) ;;
  *) fail "${verdict#XCHECK FAIL: } ($seconds s, see $build/xcheck.log)" ;;
esac

echo "xcheck PASS: ${verdict#XCHECK PASS: } ($seconds s)"
echo "1 passed, 0 failed"
