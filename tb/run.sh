#!/usr/bin/env bash
# Builds the grk_top testbench once and runs every run, one line each.
set -u
cd "$(dirname "$0")/.."

build=${GRK_TB_BUILD:-build/tb}
jobs=${GRK_TB_JOBS:-3}
period_ns=${GRK_TB_PERIOD_NS:-1}
runs=(workload reset_core reset_apb reset_both reset_command table saturation contract races spot_refresh clear_ticks test_mode load_feed lone_tick queue_replay)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

# The kit's fakeram models OR every write into the old word, so we simulate copies that overwrite it.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for ram in fakeram7_256x256 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$ram.v" > "$build/$ram.v"
  if grep -q 'wd_in) *|' "$build/$ram.v" || ! grep -q '<= (wd_in);' "$build/$ram.v"; then
    echo "build FAIL: could not correct the write of $ram"
    exit 1
  fi
done

source=${GRK_TB_RTL:-rtl}
rtl=("$source/grk_pkg.sv" "$source/grk_coeff_pkg.sv")
for file in "$source"/*.sv; do
  case "$file" in
    */grk_pkg.sv|*/grk_coeff_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

# The queue probe reaches inside the design, so it is bound into the bench here and never in sign-off's build.
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP \
    --x-initial unique --x-assign unique -O1 -j "$jobs" \
    --Mdir "$build/obj" --top-module grk_tb -o grk_tb \
    "${rtl[@]}" "$build/fakeram7_256x256.v" "$build/fakeram_256x128.v" tb/models/ICGx2_ASAP7_75t_L.v \
    tb/grk_tb_pkg.sv tb/grk_tb.sv tb/grk_queue_probe.sv > "$build/build.log" 2>&1; then
  echo "build FAIL: see $build/build.log"
  exit 1
fi

# The queue_replay run replays model/queue_bound.py's patterns.
traces="$build/queue_traces.hex"
for run in "${runs[@]}"; do
  if [ "$run" = queue_replay ] && ! python3 model/queue_bound.py --traces "$traces" > "$build/queue_bound.log" 2>&1; then
    echo "build FAIL: model/queue_bound.py, see $build/queue_bound.log"
    exit 1
  fi
done

status=0
total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  timeout 120 "$build/obj/grk_tb" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns" "+traces=$traces" > "$log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-14s %s %6.1f s %s\n' "$run" "$result" "$(echo "$milliseconds / 1000" | bc -l)" "$figures"
done
printf 'all runs %6.1f s\n' "$(echo "$total / 1000" | bc -l)"
exit $status
