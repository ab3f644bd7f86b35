#!/usr/bin/env bash
# Merge latency check: unit bench on the stream buffers, merge and window; fails above the limit
set -uo pipefail
cd "$(dirname "$0")/.."

# Sources from SRC (default the checkout), such as the folder that eco/apply.sh writes
src=${SRC:-.}
limit=6
out=build/merge_latency
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "merge latency: FAIL ($1)"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module merge_latency_tb -Mdir "$out/obj" -o merge_latency_tb \
  "$src"/rtl/ths_pkg.sv "$src"/rtl/ths_sync.sv "$src"/rtl/ths_clock_gate.sv "$src"/rtl/ths_sram_2p_256x32.sv \
  "$src"/rtl/ths_stream_buffer.sv "$src"/rtl/ths_merge.sv "$src"/rtl/ths_window_pick.sv "$src"/rtl/ths_window.sv \
  tests/unit/merge_latency_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

timeout 60 "$out/obj/merge_latency_tb" +verilator+quiet > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || fail "bench exit status $status"

# The simulator's own lines start with "- "
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx "BENCH PASS" || fail "bench did not pass"

cycles=$(sed -n 's/^FIGURE merge_latency_cycles \([0-9][0-9]*\)$/\1/p' "$out/run.log" | tail -n 1)
[ -n "$cycles" ] || fail "no FIGURE merge_latency_cycles"
[ "$cycles" -le "$limit" ] || fail "$cycles cycles, limit $limit"
echo "merge latency: PASS ($cycles cycles, limit $limit)"
