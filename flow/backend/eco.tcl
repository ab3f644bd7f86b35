# Scripted ECO on the routed database, written as 6_1_fill.odb of its own variant

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BACKEND_SCRIPTS)/report.tcl

# Routed database, both corners, sign-off's parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# Sign-off names its files after the full corner names (slow_1p08V_125C.spef)
foreach corner $::env(CORNERS) {
  set spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
  if {$spef eq ""} { utl::error FLW 940 "ECO: no parasitics for corner $corner in $::env(ECO_SPEF_DIR)." }
  read_spef -corner $corner $spef
}

set channel [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
report::slack $channel "before the ECO"

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Masters and nets of every cell before the change
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# The change itself: slew, capacitance and fanout, then setup and hold, on
# sign-off's parasitics. A functional patch replaces it with its own
# netlist edits.
repair_design_helper
repair_timing_helper

# New and resized cells, and the nets of every cell that changed or went
set changed [dict create]
set touched [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name record} $before {
  if {[dict exists $present $name]} continue
  foreach net [lindex $record 1] { dict set touched $net 1 }
}

# Unchanged cells are held while the new and resized ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net that gained, lost or moved a pin is routed again
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} continue
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
report::line $channel "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# Detailed routing, antennas, filler cells and supply connections
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
filler_placement $::env(BACKEND_FILL_CELLS)
# global_connect passes over dont_touch cells (the scan input delays, whose
# 64 supply pins stayed open in run r06), so their mark is lifted first
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose

estimate_parasitics -placement
report::slack $channel "after the ECO, placement parasitics"
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
