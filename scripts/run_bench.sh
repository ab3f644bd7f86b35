#!/usr/bin/env bash
# Builds the chip testbench with Verilator the way sign-off does and runs each of its runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Sources from SRC (default the checkout), such as the ECO folder that eco/apply.sh writes. The
# runs are the bench plusargs of that tree's design.json unless named on the command line.
src=${SRC:-.}
runs=($(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$src/design.json"))
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

# Kit models: pads, the three SRAM macros and the clock gate cell (sign-off takes the last from Liberty)
sram=$kit/sg13g2_sram/verilog
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
rtl=("$src/rtl/ths_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v '/ths_pkg.sv$'))

verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -I. -I"$src/rtl" --top-module ths_tb --Mdir "$build/obj" -o bench \
  "${models[@]}" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "${rtl[@]}" "$src/tb/ths_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# One run per plusarg set, from the project's root, with the first clock's period last
failed=0
total=0
for name in "${runs[@]}"; do
  log=$build/run.$name.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "+test=$name" +period_ns=8.333 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^- |^FIGURE |^SIGNOFF |^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    printf '%-12s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-12s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "$last")"
    failed=1
  fi
  grep -h '^FIGURE ' "$log" || true
done
printf 'all runs  %6.2f s\n' "$total"
exit $failed
