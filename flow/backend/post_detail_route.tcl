# Router violations and antennas after detailed routing

# Trunk nets dont_touch again (pre_detail_route.tcl)
foreach name $::released_trunk_nets {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}

source $::env(BACKEND_SCRIPTS)/report.tcl
set channel [open $::env(REPORTS_DIR)/5_2_route_backend.rpt w]

set violations 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc]} {
  set stream [open $drc]
  while {[gets $stream text] >= 0} {
    if {[string match "violation type:*" [string trim $text]]} { incr violations }
  }
  close $stream
}
report::line $channel "detailed route: $violations router violations"
set nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_backend.log]
report::line $channel "detailed route: $nets nets break the antenna rules"
close $channel
