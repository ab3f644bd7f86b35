# Functional ECO on a released routed database: ECO 1 by default, another ECO
# with ECO_PREFIX (cell names and reports) and ECO_LABEL (messages)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BACKEND_SCRIPTS)/report.tcl
package require json

set ::eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set ::eco_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "ECO 1"}]

# Release database, constraints and the release's own extraction
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source $::env(BACKEND_SCRIPTS)/set_rc.tcl
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_TIMING)/${corner}_*.spef]
  if {[llength $spef] != 1} { utl::error FLW 980 "$::eco_label: no single extraction for corner $corner in $::env(ECO_TIMING)." }
  read_spef -corner $corner [lindex $spef 0]
}
set_cmd_units -time ns -capacitance fF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(REPORTS_DIR)/6_0_${::eco_prefix}.rpt w]
report::slack $channel "release"

# Trunk nets: their wires stay
set trunk_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] eq "clock_trunk"} { dict set trunk_nets [$net getName] 1 }
}

# The patch from flow/eco1/cone.py
set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} { utl::error FLW 981 "$::eco_label: no instance $name in the release database." }
  return $inst
}

proc find_net {reference} {
  lassign $reference kind name
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} { utl::error FLW 982 "$::eco_label: no $kind net $name." }
  return $net
}

# Every cell's place and every routed net's pins before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# New nets and cells, placed where the patch estimates their loads to be
set touched [dict create]
set new_nets [dict create]
foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
  dict set touched $name 1
  dict set new_nets $name 1
}
set added {}
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master == "NULL"} { utl::error FLW 983 "$::eco_label: no master [dict get $cell master]." }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  $inst setOrient R0
  $inst setLocation [expr {round([dict get $cell x] * $dbu)}] [expr {round([dict get $cell y] * $dbu)}]
  $inst setPlacementStatus PLACED
  dict for {pin reference} [dict get $cell pins] {
    set net [find_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# Registers take their new inputs
foreach item [dict get $patch connect] {
  set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
  set old [$iterm getNet]
  if {$old != "NULL"} { dict set touched [$old getName] 1 }
  $iterm disconnect
  set net [find_net [dict get $item net]]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Routed nets that the patch routes again unchanged (optional key reroute)
if {[dict exists $patch reroute]} {
  foreach name [dict get $patch reroute] {
    find_net [list routed $name]
    dict set touched $name 1
  }
}

# Gates left without a load, with the antenna diodes of their nets
foreach name [dict get $patch remove] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::error FLW 984 "$::eco_label: net $name is left with a single pin."
  }
}
set reached {}
foreach name [dict keys $touched] {
  if {[dict exists $trunk_nets $name]} { lappend reached $name }
}
if {[llength $reached] > 0} { utl::error FLW 985 "$::eco_label: the patch reaches the clock trunk nets $reached." }
report::line $channel "$::eco_label: [llength $added] cells added, [llength [dict get $patch remove]] cells removed, [llength [dict get $patch connect]] register inputs reconnected, $emptied nets emptied and removed"
if {[dict exists $patch registers]} {
  set leaves [lsort -unique [lmap register [dict get $patch registers] { dict get $register clock }]]
  report::line $channel "$::eco_label: [llength [dict get $patch registers]] registers added on the clock nets $leaves"
}

# The patch's cells come from synthesis unsized, where the bypass compare fed
# one register; here it feeds all 24 expired flags (r14's first route: 9 of
# them failed by up to 0.326 ns). The resizer sizes and buffers the patch
# alone. Every cell of the release but the antenna diodes, which a buffer on
# their net takes over, is dont_touch while it runs, and its nets
# while the design rules are repaired (repair_design otherwise buffers the
# release's nets; repair_timing stopped on dont_touch nets with ODB-0373).
# Paths that end anywhere but at the changed registers are false, so that
# repair_timing spends no time on endpoints it may not change.
set marked {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
set patch_ends {}
foreach item [dict get $patch connect] {
  lappend patch_ends [get_pins "[dict get $item inst]/[dict get $item pin]"]
}
if {[dict exists $patch registers]} {
  foreach register [dict get $patch registers] {
    foreach pin [dict get $register inputs] {
      lappend patch_ends [get_pins "[dict get $register name]/$pin"]
    }
  }
}
set other_ends {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {[lsearch -exact $patch_ends $pin] < 0} { lappend other_ends $pin }
}
set_false_path -to [concat $other_ends [all_outputs]]
proc patch_slack {ends} {
  set worst Inf
  if {[llength $ends] == 0} { return $worst }
  foreach path_end [find_timing_paths -to $ends -path_delay max -group_path_count [llength $ends] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Placement estimates on every net: they read the release's part of these
# paths about 0.8 ns later than its extraction, which the repair keeps as
# margin. The same view judges the patch after legalization.
estimate_parasitics -placement
report::line $channel [format "$::eco_label placed, before repair: worst setup slack at the changed registers %.3f ns" [patch_slack $patch_ends]]
set marked_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
# The registers that take new inputs stay open to buffers in front of them:
# release 1.3's cfg_applied lies 600 um from the matcher's patch.
set patch_registers {}
foreach item [dict get $patch connect] {
  set inst [find_inst [dict get $item inst]]
  if {[$inst isDoNotTouch] && [lsearch -exact $patch_registers $inst] < 0} {
    $inst setDoNotTouch 0
    lappend patch_registers $inst
  }
}
# The margins of the flow's own repair: a gate of ECO 4's second trial drove
# 114 fF at 1.72 ns of slew, inside the bare limits, and cost 0.8 ns of setup.
# A patch of new cells only, with no register input to time (the blocks'
# diodes), has nothing to repair: the resizer would see only the placement
# estimates of the release's paths, which are false or not its to change.
if {[llength $patch_ends] > 0} {
  repair_design -slew_margin 40 -cap_margin 40
  foreach inst $patch_registers { $inst setDoNotTouch 1 }
  foreach net $marked_nets { $net setDoNotTouch 0 }
  repair_timing -setup -setup_margin 0.0
} else {
  foreach net $marked_nets { $net setDoNotTouch 0 }
}
foreach object $marked { $object setDoNotTouch 0 }
report::line $channel [format "$::eco_label placed, after repair: worst setup slack at the changed registers %.3f ns" [patch_slack $patch_ends]]

# Cells that the resizer added are named as the patch's
set serial 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![string match ${::eco_prefix}_* $name] && [lsearch -exact $added $inst] < 0} {
    $inst rename ${::eco_prefix}_repair_[incr serial]
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
report::line $channel "$::eco_label: $serial cells added by sizing and buffering"

# Legalization of the new cells only, with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
set moved 0
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst == "NULL"} continue
  if {[$inst getLocation] ne [lindex $record 1] || [[$inst getMaster] getName] ne [lindex $record 0]} { incr moved }
}
if {$moved > 0} { utl::error FLW 986 "$::eco_label: legalization moved $moved cells of the release." }
set distance 0.0
foreach cell [dict get $patch cells] {
  lassign [[$block findInst [dict get $cell name]] getLocation] x y
  set distance [expr {max($distance, abs($x / double($dbu) - [dict get $cell x]) + abs($y / double($dbu) - [dict get $cell y]))}]
}
report::line $channel [format "$::eco_label: new cells legalized, the patch's at most %.1f um from their estimated places" $distance]

# Only the nets whose pins changed are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
report::line $channel "$::eco_label: [dict size $touched] nets to route, $rerouted of them routed in the release"

# The patch judged on the legalized places, in the view of the repair. This
# view read ECO 1's unrepaired worst path 0.55 ns worse than its extraction
# after routing (-0.877 against -0.326 ns in r14's first trial), so setup may
# read down to -0.3 ns there. With ECO_GRT_JUDGE the patch is judged on the
# global routes of the nets just routed instead, and must meet setup and hold.
set grt_judge [expr {[info exists ::env(ECO_GRT_JUDGE)] && $::env(ECO_GRT_JUDGE)}]
if {$grt_judge} {
  estimate_parasitics -global_routing
  set view "global route"
  set setup_floor 0.0
} else {
  estimate_parasitics -placement
  set view "legalized"
  set setup_floor -0.3
}
set worst [dict create setup Inf hold Inf]
foreach inst $added {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach {check min_max} {setup max hold min} {
      foreach path_end [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        dict set worst $check [expr {min([dict get $worst $check], [get_property $path_end slack])}]
      }
    }
  }
}
report::line $channel [format "$::eco_label $view: through the new cells, setup WNS %.3f ns, hold WNS %.3f ns" \
  [dict get $worst setup] [dict get $worst hold]]
if {[llength $patch_ends] > 0} {
  report_checks -path_delay max -to $patch_ends -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/6_0_${::eco_prefix}_paths.rpt
} else {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/6_0_${::eco_prefix}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_0_${::eco_prefix}_electrical.rpt
if {[dict get $worst setup] < $setup_floor || [dict get $worst hold] < 0} {
  utl::error FLW 987 "$::eco_label: paths through the new cells miss at $view: no detailed routing."
}

# Detailed routing, with the clock trunks kept aside as in the release's ECO
# passes: every shape of a trunk wire is a routing obstruction and its pins
# are disconnected while the router runs, and the wires come back unchanged.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} { return none }
  set code {}
  for {set i 0} {$i < [$wire count]} {incr i} { lappend code [$wire getOpcode $i] [$wire getData $i] }
  return $code
}

proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        set box [$shape getBox]
        lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# With ECO_HOLD_CLOCKS the clock nets of the tree within 20 um of a net to
# route are held aside too (r16's trial rerouted a leaf net of clk_core)
set held_nets $trunk_nets
if {[info exists ::env(ECO_HOLD_CLOCKS)] && $::env(ECO_HOLD_CLOCKS)} {
  set margin [expr {round(20 * $dbu)}]
  set regions {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net == "NULL"} continue
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 != Inf} { lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] }
  }
  set clock_held 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || [dict exists $held_nets $name] || [dict exists $touched $name] || [$net getWire] == "NULL"} continue
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x0 <= $rx1 && $x1 >= $rx0 && $y0 <= $ry1 && $y1 >= $ry0} {
        dict set held_nets $name 1
        incr clock_held
        break
      }
    }
  }

  # A held wire over a new cell on Metal1 to Metal3 blocks its pins (20
  # Metal2 shorts that no iteration removed in ECO 4's first trial), so those
  # clock nets are left to the router
  set bucket [expr {round(10 * $dbu)}]
  set reach [expr {round(1 * $dbu)}]
  set cell_boxes [dict create]
  foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]; set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]; set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend cell_boxes "$bx $by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set clock_freed 0
  dict for {name flag} $held_nets {
    if {[dict exists $trunk_nets $name]} continue
    set over 0
    foreach box [wire_boxes [[$block findNet $name] getWire]] {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getName] ni {Metal1 Metal2 Metal3}} continue
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$over} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$over} {incr by} {
          if {![dict exists $cell_boxes "$bx $by"]} continue
          foreach cell [dict get $cell_boxes "$bx $by"] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x0 <= $cx1 && $x1 >= $cx0 && $y0 <= $cy1 && $y1 >= $cy0} { set over 1; break }
          }
        }
      }
      if {$over} break
    }
    if {$over} {
      dict unset held_nets $name
      incr clock_freed
    }
  }
  report::line $channel "$::eco_label: [expr {$clock_held - $clock_freed}] clock nets of the tree near the patch held aside with the trunks, $clock_freed over new cells left to the router"
}

set held_wires [dict create]
set kept_wires [dict create]
set held_pins {}
set obstructions {}
dict for {name flag} $held_nets {
  set net [$block findNet $name]
  dict set held_wires $name [list [wire_signature $net] [llength [$net getITerms]] [$net isDoNotTouch]]
  set wire [$net getWire]
  set kept [odb::dbWire_create $net 1]
  $kept append $wire
  dict set kept_wires $name $kept
  foreach box [wire_boxes $wire] {
    lassign $box layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    lappend held_pins [list $iterm $name]
    $iterm disconnect
  }
  odb::dbWire_destroy $wire
}
report::line $channel "$::eco_label: [dict size $held_wires] [expr {[dict size $held_wires] == [dict size $trunk_nets] ? "trunk" : "trunk and clock"}] nets held aside as [llength $obstructions] routing obstructions"
# Further obstructions from the patch while the router runs (optional key
# keep_out: layer and corners in um), such as a band beside a held trunk
# wire where the router would keep only the minimum spacing from it
if {[dict exists $patch keep_out]} {
  set tech [[ord::get_db] getTech]
  foreach item [dict get $patch keep_out] {
    lassign $item name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer == "NULL"} { utl::error FLW 979 "$::eco_label: no layer $name for a keep-out." }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  report::line $channel "$::eco_label: [llength [dict get $patch keep_out]] keep-outs beside held wires"
}

proc router_violations {} {
  set stream [open $::env(REPORTS_DIR)/6_0_${::eco_prefix}_drc.rpt]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} { utl::error FLW 993 "$::eco_label: unread router report [file tail $::env(REPORTS_DIR)]/6_0_${::eco_prefix}_drc.rpt." }
  return $count
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${::eco_prefix}_drc.rpt -verbose 1
if {[router_violations] > 0} { utl::error FLW 992 "$::eco_label: [router_violations] router violations left." }

# Antennas: repair and route again until none is left
set round 0
while {[check_antennas]} {
  if {$round == 4} { utl::error FLW 988 "$::eco_label: antenna violations left after four repair rounds." }
  incr round
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${::eco_prefix}_drc.rpt -verbose 1
  if {[router_violations] > 0} { utl::error FLW 992 "$::eco_label: [router_violations] router violations left." }
}
report::line $channel "$::eco_label: antennas clean after $round repair rounds"

# Trunk wires back
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach held $held_pins {
  lassign $held iterm name
  $iterm connect [$block findNet $name]
}
dict for {name record} $held_wires {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != [lindex $record 1]} { utl::error FLW 989 "$::eco_label: trunk net $name gained or lost a pin." }
  if {[$net getWire] != "NULL"} { utl::error FLW 990 "$::eco_label: the router wired the held trunk net $name." }
  set kept [dict get $kept_wires $name]
  [odb::dbWire_create $net 0] append $kept
  odb::dbWire_destroy $kept
  $net setDoNotTouch [lindex $record 2]
  if {[wire_signature $net] ne [lindex $record 0]} { utl::error FLW 991 "$::eco_label: trunk net $name could not be restored." }
}
report::line $channel "$::eco_label: [dict size $held_wires] [expr {[dict size $held_wires] == [dict size $trunk_nets] ? "trunk" : "trunk and clock"}] nets restored to their wires of the release"


# Filler cells and supply connections. global_connect passes over
# dont_touch cells (the scan input delays), so their mark is lifted first.
filler_placement $::env(BACKEND_FILL_CELLS)
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
report::line $channel "$::eco_label: [llength [$block getInsts]] instances written"
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The release's constraints, without the repair's false paths
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_final.sdc
