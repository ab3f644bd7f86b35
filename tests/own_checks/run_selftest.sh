#!/usr/bin/env bash
# Runs every own check on its deliberate-bad inputs (must fail) and on its good inputs (must pass): tests/own_checks/run_selftest.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
cases=tests/cases/own_checks
out=build/own_checks/selftest
rm -rf "$out"
mkdir -p "$out" || exit 1
passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND...: the check's exit status and a line of its output
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local got=pass
  [ $status -eq 0 ] || got=fail
  if [ "$got" = "$wanted" ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS $name: ${wanted}ed as it must ($(grep -m1 -E "$pattern" "$out/$name.log"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $wanted with a line matching '$pattern', got $got (status $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Supply EM
expect em_good pass '^PASS em$' \
  python3 scripts/check_em.py --run $cases/em/good --def $cases/em/grid.def --nets VDD
expect em_bad_density fail '^FAIL VDD Metal1: .* 45\.45 % of the LEF limit' \
  python3 scripts/check_em.py --run $cases/em/bad_density --def $cases/em/grid.def --nets VDD
expect em_bad_row fail '^FAIL VDD Metal2: 1 rows match no metal' \
  python3 scripts/check_em.py --run $cases/em/bad_row --def $cases/em/grid.def --nets VDD
expect em_missing_net fail '^FAIL VSS: no current file' \
  python3 scripts/check_em.py --run $cases/em/good --def $cases/em/grid.def --nets VDD VSS

# Clock trunks
expect trunks_good pass '^PASS trunks$' python3 scripts/check_trunks.py $cases/trunks/good.def
expect trunks_bad_rule fail '^FAIL clk_sys: sys_mid: rule NDR_2S on Metal2 is 0\.2 um wide' \
  python3 scripts/check_trunks.py $cases/trunks/bad_rule.def
expect trunks_bad_taper fail '^FAIL clk_core: core_trunk: 80\.00 um beyond the pins at the default width' \
  python3 scripts/check_trunks.py $cases/trunks/bad_taper.def
expect trunks_missing_db fail '^FAIL no database' python3 scripts/check_trunks.py $out/none.odb

# clk_sys insertion, at the slow corner
insertion() {
  env CORNER=slow DESIGN=$cases/clk_sys_insertion/chain.v SDC=$cases/clk_sys_insertion/chain.sdc "$@" \
    openroad -no_splash -exit scripts/check_clk_sys_insertion.tcl
}
expect insertion_good pass '^PASS clk_sys slow_1p08V_125C: insertion' insertion SPEF=$cases/clk_sys_insertion/good.spef
expect insertion_bad fail '^FAIL clk_sys slow_1p08V_125C: [0-9.]+ ns at r0/CLK' insertion SPEF=$cases/clk_sys_insertion/bad.spef
expect insertion_missing_spef fail '^FAIL cannot read' insertion SPEF=$out/none.spef
expect insertion_no_corner fail '^FAIL CORNER must be one of' insertion SPEF=$cases/clk_sys_insertion/good.spef CORNER=

# TopMetal2 spacing
"$PYTHON_EXE" $cases/tm2_spacing/make_cases.py $out/tm2 > "$out/tm2_cases.log" 2>&1
expect tm2_good pass '^PASS tm2_spacing$' "$PYTHON_EXE" scripts/check_tm2_spacing.py $out/tm2/good.gds
expect tm2_bad fail '^FAIL TM2\.bR at \(0\.00, 310\.00\)' "$PYTHON_EXE" scripts/check_tm2_spacing.py $out/tm2/bad.gds
expect tm2_missing_gds fail '^FAIL no GDS' "$PYTHON_EXE" scripts/check_tm2_spacing.py $out/none.gds

# Antenna ratios on the GDS, with no diffusion joined
"$PYTHON_EXE" $cases/antenna/make_cases.py $out/antenna > "$out/antenna_cases.log" 2>&1
expect antenna_good pass '^PASS antenna_gds: no marker' \
  python3 scripts/check_antenna_gds.py $out/antenna/good.gds --top top --report $out/antenna/good.lyrdb --threads 2
expect antenna_bad fail '^FAIL Ant\.b_Metal2 at \(0\.00, 0\.75\) to \(0\.50, 1\.25\) um: ratio 401\.0' \
  python3 scripts/check_antenna_gds.py $out/antenna/bad.gds --top top --report $out/antenna/bad.lyrdb --threads 2
expect antenna_missing_gds fail '^FAIL no GDS' python3 scripts/check_antenna_gds.py $out/none.gds

# Utilization
expect utilization_good pass '^PASS final .*: 53\.0 %' \
  python3 scripts/check_utilization.py $cases/utilization/good.def $cases/utilization/good.def
expect utilization_high fail '^FAIL final .*: 72\.0 %' \
  python3 scripts/check_utilization.py $cases/utilization/good.def $cases/utilization/high.def
expect utilization_low fail '^FAIL placed .*: 36\.0 %' \
  python3 scripts/check_utilization.py $cases/utilization/low.def $cases/utilization/good.def

# Signal routing layers
layers=$out/signal_layers
python3 $cases/signal_layers/make_cases.py $cases/signal_layers/chip.def $layers > "$out/signal_layers_cases.log" 2>&1
expect signal_layers_good pass '^PASS pad connections: 2 pad nets' python3 scripts/check_signal_layers.py $cases/signal_layers/chip.def
expect signal_layers_good_db pass '^PASS signal nets: 5 checked, 0 ' python3 scripts/check_signal_layers.py $layers/good.odb
expect signal_layers_bad_core fail '^FAIL core_mid: TopVia1, TopMetal1, .*not a pad connection' \
  python3 scripts/check_signal_layers.py $layers/bad_core.odb
expect signal_layers_bad_pad fail '^FAIL data_in: TopMetal2, .*beyond u_pad_in and its bond pad' \
  python3 scripts/check_signal_layers.py $layers/bad_pad.odb
expect signal_layers_missing_db fail '^FAIL no database' python3 scripts/check_signal_layers.py $out/none.odb

# Scan flush
python3 $cases/scan_flush/make_netlists.py $out/scan > "$out/scan_cases.log" 2>&1
expect scan_good pass '^PASS scan_flush$' env OUT=$out/scan_good scripts/scan_flush.sh $out/scan/good.v
expect scan_bad_break fail '^FAIL u_chain3_flop2: scan input is driven by u_tie_low' \
  env OUT=$out/scan_bad_break scripts/scan_flush.sh $out/scan/bad_break.v
expect scan_bad_gate fail '^FAIL chain 5: [0-9]+ of 256 bits wrong' \
  env OUT=$out/scan_bad_gate scripts/scan_flush.sh $out/scan/bad_gate.v
expect scan_bad_in_gate fail '^FAIL u_chain2_flop0: scan input is driven by u_scan_in2' \
  env OUT=$out/scan_bad_in_gate scripts/scan_flush.sh $out/scan/bad_in_gate.v
expect scan_bad_plain fail '^FAIL 8 of [0-9]+ flip-flops are no scan flops' \
  env OUT=$out/scan_bad_plain scripts/scan_flush.sh $out/scan/bad_plain.v

# Reset four-state check
expect reset_x_good pass '^PASS reset_x$' env OUT=$out/reset_x_good scripts/reset_xcheck.sh $cases/reset_x/good/ths_chip.sv
expect reset_x_bad fail '^FAIL daq_valid: unknown at' env OUT=$out/reset_x_bad scripts/reset_xcheck.sh $cases/reset_x/bad/ths_chip.sv

# Supply reports
expect power_report_good pass '^VDD: drop 1\.20 mV \(0\.100 %, limit 1\.6 %\).* EM worst 45\.5 % of the derated limit on Metal1' \
  python3 scripts/power_report.py --run $cases/power_report/good --label case --out $out/power_report_good \
  --config signoff/ths_chip.toml --def $cases/em/grid.def --nets VDD
expect power_report_missing fail '^FAIL missing input .*/report\.json' \
  python3 scripts/power_report.py --run $cases/em/good --label case --out $out/power_report_missing \
  --config signoff/ths_chip.toml --def $cases/em/grid.def --nets VDD
cp -r $cases/power_report/good $out/power_report_bad
sed -i '3s/1\.199600/1.1996V/' $out/power_report_bad/ir/VDD.voltage.csv
expect power_report_bad_voltage fail '^FAIL .*VDD\.voltage\.csv:3: unreadable number' \
  python3 scripts/power_report.py --run $out/power_report_bad --label case --out $out/power_report_bad_out \
  --config signoff/ths_chip.toml --def $cases/em/grid.def --nets VDD

# The power window is the pair of times that the workload's run prints
expect power_report_no_window fail '^FAIL .*activity/run\.log: 0 lines FIGURE full_rate_from_ns, one expected' \
  python3 scripts/power_report.py --run $cases/power_report/good --label case --out $out/power_report_no_window \
  --config signoff/ths_chip_eco4.toml --def $cases/em/grid.def --nets VDD
cp -r $cases/power_report/good $out/power_report_window
sed -i 's/^BENCH PASS$/FIGURE full_rate_from_ns 1000\nFIGURE full_rate_to_ns 31000\nBENCH PASS/' \
  $out/power_report_window/activity/run.log
expect power_report_window pass '^VDD: drop 1\.20 mV' \
  python3 scripts/power_report.py --run $out/power_report_window --label case --out $out/power_report_window_out \
  --config signoff/ths_chip_eco4.toml --def $cases/em/grid.def --nets VDD
expect power_report_window_text pass 'from 1\.000 us to 31\.000 us \(30\.000 us\)' \
  bash -c "tr '\n' ' ' < $out/power_report_window_out/em_ir_VDD.rst | grep -o 'full-rate frames only, from [^,]*'"

# An ECO's run also reads its [frozen] start: the layout judged is files.odb,
# with the configuration's [vars] expanded; two layouts of which neither is
# files.odb fail
layouts() {
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["inputs"] = {name: "0" for name in sys.argv[2:]}; json.dump(r, open(sys.argv[1], "w"))' "$@"
}
cp -r $out/power_report_window $out/power_report_eco
layouts $out/power_report_eco/report.json build/flow_backend/results/ihp-sg13g2/ths_chip/base_eco4/6_final.odb \
  build/flow_backend/results/ihp-sg13g2/ths_chip/eco4s/6_final.odb
expect power_report_eco pass '^VDD: drop 1\.20 mV' \
  python3 scripts/power_report.py --run $out/power_report_eco --label case --out $out/power_report_eco_out \
  --config signoff/ths_chip_eco4.toml --def $cases/em/grid.def --nets VDD
cp -r $out/power_report_window $out/power_report_two_layouts
layouts $out/power_report_two_layouts/report.json build/start.odb build/other.odb
expect power_report_two_layouts fail '^FAIL .*report\.json: 2 layouts among the run.s inputs' \
  python3 scripts/power_report.py --run $out/power_report_two_layouts --label case --out $out/power_report_two_layouts_out \
  --config signoff/ths_chip_eco4.toml --def $cases/em/grid.def --nets VDD

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
