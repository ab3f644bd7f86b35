#!/usr/bin/env bash
# Scan flush through every chain in Verilator: scripts/scan_flush.sh [NETLIST] (default the flow's 6_final.v; OUT=dir for scratch)
#
# Shift as the tester drives it: test_mode and fill_sync (scan enable) high,
# all three clock pads at 20 MHz in phase. The chains are traced first
# (tests/scan/scan_chains.py), which also fails a flip-flop that is no scan
# flop, then the bench shifts a pattern through all eight at once. Cells are the Liberty functions as yosys writes them. Yosys
# leaves out the clock gate, so tests/scan has a model of its own. The kit's pad
# models are copied with a directed pad pin, because Verilator takes no inout
# at a top input.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
netlist=${1:-build/flow/results/ihp-sg13g2/ths_chip/base/6_final.v}
out=${OUT:-build/own_checks/scan_flush}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
stdcell_lib=$platform/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$platform/sg13g2_io_typ_1p2V_3p3V_25C.lib

fail() {
  echo "FAIL $1"
  echo "FAIL scan_flush"
  exit 1
}

for tool in verilator yosys python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for memory in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  models+=("$sram/$memory.v")
done
for file in "$netlist" "$stdcell_lib" "$io_lib" "$kit/sg13g2_io/verilog/sg13g2_io.v" tests/scan/scan_flush_tb.sv tests/scan/sg13g2_slgcp_1.v "${models[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Cell models from the Liberty functions, pads from the kit's models
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models: see $out/cells.log"
python3 tests/scan/pad_models.py "$kit/sg13g2_io/verilog/sg13g2_io.v" "$out/pads.v" || fail "no pad models"

# Chains from the netlist
python3 tests/scan/scan_chains.py "$netlist" "$stdcell_lib" "$io_lib" --plusargs "$out/plusargs" \
  --models tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/pads.v" "${models[@]}" --stubs "$out/stubs.v" \
  || fail "the chains do not trace from stream{k}_frame to daq_data[k], or a flip-flop is on none"

# Shift simulation
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module scan_flush_tb --Mdir "$out/obj" -j 4 \
  tests/scan/scan_flush_tb.sv tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/pads.v" "$out/stubs.v" "${models[@]}" "$netlist" \
  > "$out/build.log" 2>&1 || fail "Verilator could not build the bench: see $out/build.log"
# shellcheck disable=SC2046
timeout 600 "$out/obj/Vscan_flush_tb" $(cat "$out/plusargs") > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status: see $out/sim.log"
verdict=$(grep -E '^(PASS|FAIL) scan_flush' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the bench gave no verdict: see $out/sim.log"
[ "$verdict" = "PASS scan_flush" ] && ! grep -q '^FAIL' "$out/sim.log"
