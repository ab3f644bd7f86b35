# Antenna repair and figures after global routing

source $::env(BACKEND_SCRIPTS)/report.tcl
set channel [open $::env(REPORTS_DIR)/5_1_grt_backend.rpt w]

# Nets that only test mode drives, on the global routes (see post_cts.tcl)
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]

# Diodes where the global routes break the antenna ratio, with a margin
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
report::line $channel "global route: $diodes antenna diodes"

# Fillers go in after detailed routing (the flow's fill stage): the flow's
# antenna repair after detailed routing places further diodes, and with the
# rows already full of fillers it could not (DPL-0036 in run r04).

estimate_parasitics -global_routing
report::slack $channel "global route"
foreach clock {clk_core clk_sys clk_ring} {
  report::insertion $channel "global route" $clock
}
foreach clock {clk_sys clk_ring} {
  report::port_registers $channel "global route" $clock
}
report::clock_path $channel "global route" clk_sys
report::trunks $channel "global route"
puts $channel [report::capture report_checks -path_delay max -group_path_count 5 -format end]
puts $channel [report::capture report_checks -path_delay min -group_path_count 5 -format end]
puts $channel [report::capture report_checks -path_delay max -fields {slew cap fanout} -digits 3]
close $channel
