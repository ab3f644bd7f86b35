# Scripted ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BACKEND_SCRIPTS)/report.tcl

namespace eval eco {}

proc eco::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}


namespace eval eco {
  # Targets in ns: setup at the slow corner, hold at every corner. The hold
  # target covers what the stage's own clock edits move: on r09's database a
  # first trial at 0.05 ns left shift-mode crossings into the ring registers
  # 0.087 ns worse after routing (26 endpoints at -0.036 ns). The routed
  # timing lists endpoints up to 0.1 ns.
  variable setup_target [setting ECO_SETUP_TARGET 0.05]
  variable hold_target [setting ECO_HOLD_TARGET 0.1]
  # Capacitance above this share of a pin's limit is repaired
  variable cap_share 0.8
  # Nets from a gate of drive 1 or 2 above this (fF) on a failing path get
  # a buffer beside the gate
  variable split_cap [setting ECO_SPLIT_CAP 80.0]
  # Useful skew also where only the routed timing reads a miss
  variable skew_routed [setting ECO_SKEW_ROUTED 0]
  # A buffer after a clock gate whose registers' clock pins are slow
  variable gate_repeaters [setting ECO_GATE_REPEATERS 0]
  variable gate_slew_ns [setting ECO_GATE_SLEW 0.22]
  # Clock pin slew at typical: the specification's 150 ps, with a margin
  variable clock_slew_ns 0.13
  # With ECO_DRY_RUN=1 the edits are made and their estimated effect is
  # reported, but nothing is legalized, routed or written
  variable dry_run [setting ECO_DRY_RUN 0]
  # Nets whose slew breaks a load pin's limit at the slow corner get a buffer
  variable slew_repair [setting ECO_SLEW_REPAIR 0]
  # Names of the cells a round adds start with this
  variable prefix [setting ECO_PREFIX eco]
  variable channel ""
}

proc eco::line {text} {
  variable channel
  puts $channel $text
  flush $channel
  puts $text
}

# Endpoint lists of the routed timing: slack and pin a line
proc eco::read_targets {check limit} {
  set targets [dict create]
  set files [glob -nocomplain $::env(ECO_TARGETS)/*/*/${check}_endpoints.txt]
  if {[llength $files] == 0} {
    utl::error FLW 960 "ECO: no ${check}_endpoints.txt under $::env(ECO_TARGETS)."
  }
  foreach file $files {
    set stream [open $file]
    while {[gets $stream text] >= 0} {
      if {[llength $text] != 2 || ![string is double -strict [lindex $text 0]]} {
        utl::error FLW 961 "ECO: unreadable line in $file: '$text'."
      }
      lassign $text slack pin
      if {$slack >= $limit} continue
      if {![dict exists $targets $pin] || $slack < [dict get $targets $pin]} { dict set targets $pin $slack }
    }
    close $stream
  }
  return $targets
}

proc eco::scene {name} { return [sta::find_scene $name] }

# Worst slack through or at a pin, in ns, at one scene
proc eco::pin_slack {pin min_max scene} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $min_max -scenes $scene \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return Inf }
  set worst Inf
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Pins of the worst path to an endpoint, in order
proc eco::path_pins {endpoint min_max scene} {
  set ends [find_timing_paths -to [get_pins $endpoint] -path_delay $min_max -scenes $scene \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return {} }
  set pins {}
  foreach point [get_property [lindex $ends 0] points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return $pins
}

proc eco::instance_of {pin_name} {
  return [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
}

proc eco::master_of {pin_name} {
  return [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
}

proc eco::is_buffer {master} { return [regexp {^sg13g2_buf_\d+$} $master] }
proc eco::is_delay {master} { return [regexp {^sg13g2_dlygate} $master] }

proc eco::fanout {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  return [llength [get_pins -of_objects $net -filter "direction==input"]]
}

proc eco::summary {stage} {
  variable channel
  report::slack $channel $stage
}

# Placement helpers: rows mark where a cell can stand; the floorplan cuts
# them around every macro and its halo.
proc eco::load_rows {} {
  variable rows
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc eco::free_point {x y} {
  variable rows
  set best Inf
  set result [list $x $y]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 30000} continue
    set px [expr {min(max($x, $x0 + 10000), $x1 - 10000)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$gap < $best} {
      set best $gap
      set result [list $px $py]
    }
  }
  return $result
}

proc eco::pin_point {pin_name} {
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::um {value} { return [expr {$value / 1000.0}] }

# ---------------------------------------------------------------------------
# Database, corners and extracted parasitics

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source $::env(BACKEND_SCRIPTS)/set_rc.tcl
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
# The routed timing's extraction is read back for the slow and fast corners,
# so every net the edits leave alone keeps its extracted values. Nets that
# the edits touch are estimated with the calibrated wire values of set_rc.tcl.
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_TARGETS)/${corner}_*.spef]
  if {[llength $spef] != 1} { utl::error FLW 940 "ECO: no single extraction for corner $corner in $::env(ECO_TARGETS)." }
  read_spef -corner $corner [lindex $spef 0]
}
set_cmd_units -time ns -capacitance fF

set block [ord::get_db_block]
set eco::channel [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
eco::load_rows
eco::summary "before the ECO"

# Trunk nets: their wires stay
set trunk_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] eq "clock_trunk"} { dict set trunk_nets [$net getName] 1 }
}
eco::line "ECO: [dict size $trunk_nets] trunk nets held"

# Every cell's master, place and connections before the edits
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# Targets: the routed database's own misses, extracted and timed as sign-off
# does it, one mode and corner a session (routed_timing.tcl, in ECO_TARGETS)
set setup_targets [eco::read_targets setup $eco::setup_target]
set hold_targets [eco::read_targets hold $eco::hold_target]
set failing [dict create]
dict for {pin slack} $setup_targets { if {$slack < 0} { dict set failing $pin $slack } }
eco::line "ECO: [dict size $setup_targets] setup endpoints under $eco::setup_target ns ([dict size $failing] failing), [dict size $hold_targets] hold endpoints under $eco::hold_target ns"

set slow [eco::scene slow]
set fast [eco::scene fast]

# Incremental global routing follows every edit from here. Without it the
# repair crashed in the router's callbacks; with a placement estimate loaded
# ahead of the extraction, removing a buffer stopped on inconsistent
# parasitics (EST-0104).
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# 1. Buffer chains on failing setup paths. Repair buffers that drive only
# another buffer add delay and nothing else, so they are removed. The timing
# repair before routing left runs of them (12 sg13g2_buf_1 in a row, 1.3 ns,
# on the window's spill path in r09, and pairs of buf_8 and buf_16 ahead of
# the window's counters, which a rule for runs of three left in run r10).

set chain_buffers {}
dict for {endpoint slack} $failing {
  set pins [eco::path_pins $endpoint max $slow]
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {![string match */X $pin]} continue
    set inst [eco::instance_of $pin]
    if {![eco::is_buffer [eco::master_of $pin]] || ![string match rebuffer* $inst] || [eco::fanout $pin] != 1} continue
    set load [lindex $pins [expr {$i + 1}]]
    if {[eco::is_buffer [eco::master_of $load]]} { lappend chain_buffers $inst }
  }
}
set chain_buffers [lsort -unique $chain_buffers]
if {[llength $chain_buffers] > 0} {
  eco::line "ECO 1: [llength $chain_buffers] buffers that drove only another buffer removed: $chain_buffers"
  # remove_buffers merges the two nets' global routes, which the routed
  # database lacks (GRT-0703): the loads move to the input net instead
  foreach name $chain_buffers {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
} else {
  eco::line "ECO 1: no buffer on a failing path drives only another buffer"
}
eco::summary "after 1 (buffer chains)"

# ---------------------------------------------------------------------------
# 2. Hold buffers on failing setup paths. Hold repair before routing placed a
# buffer on a register's output and moved functional loads behind it along
# with the scan data pin that needed it. A functional load on a failing path
# moves back to the buffer's input where its hold slack at the fast corner,
# less the buffer's delay there, stays above the hold target.

set moved 0
dict for {endpoint slack} $failing {
  set pins [eco::path_pins $endpoint max $slow]
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {![string match */X $pin]} continue
    set inst [eco::instance_of $pin]
    if {![string match hold* $inst]} continue
    set load [lindex $pins [expr {$i + 1}]]
    if {[string match */SCD $load]} continue
    set input [get_full_name [get_pins $inst/A]]
    # Delay of the hold buffer at the fast corner, on the earliest path
    set ends [find_timing_paths -through [get_pins $load] -path_delay min -scenes $fast \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} continue
    set arrivals [dict create]
    foreach point [get_property [lindex $ends 0] points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $input] || ![dict exists $arrivals $load]} continue
    set delay [expr {[dict get $arrivals $load] - [dict get $arrivals $input]}]
    set hold [get_property [lindex $ends 0] slack]
    if {$hold - $delay < $eco::hold_target} {
      eco::line [format "ECO 2: %s stays behind %s (fast hold %.3f ns, buffer %.3f ns)" $load $inst $hold $delay]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    set source [[sta::sta_to_db_pin [get_pins $input]] getNet]
    $iterm disconnect
    $iterm connect $source
    incr moved
    eco::line [format "ECO 2: %s moved ahead of %s (fast hold %.3f ns, buffer %.3f ns)" $load $inst $hold $delay]
  }
}
eco::line "ECO 2: $moved loads moved ahead of hold buffers"
eco::summary "after 2 (hold buffers)"

# ---------------------------------------------------------------------------
# 3. Setup repair on the paths that still fail, by sizing alone. No buffer
# is removed (removal took the SRAM output buffers before routing), and
# rebuffering builds its trees from global routes, which the routed database
# lacks (RSZ-0074).

repair_timing -setup -setup_margin $eco::setup_target -skip_buffer_removal -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_last_gasp \
  -max_passes 20 -verbose
eco::summary "after 3 (setup repair)"

# ---------------------------------------------------------------------------
# Buffer in front of a set of load pins, placed at a free point of the rows
# near (x, y); an antenna diode that guarded a macro pin among the loads
# moves with it onto the new net
proc eco::buffer_loads {master loads x y name} {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin $loads { lappend iterms [sta::sta_to_db_pin [get_pins $pin]] }
  set old [[lindex $iterms 0] getNet]
  # Made in the database directly, as the tree's buffers are, so that names
  # and place are the script's own
  set cell [[ord::get_db] findMaster $master]
  if {$cell == "NULL" || [$block findInst $name] != "NULL"} { utl::error FLW 962 "ECO: cannot make $name ($master)." }
  set inst [odb::dbInst_create $block $cell $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  lassign [free_point $x $y] px py
  $inst setLocation [expr {$px - [$cell getWidth] / 2}] $py
  $inst setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $new_net
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
    set pin_box [$iterm getBBox]
    foreach other [$old getITerms] {
      set diode [$other getInst]
      if {![string match sg13g2_antennanp* [[$diode getMaster] getName]]} continue
      set box [$diode getBBox]
      if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > 60000} continue
      $other disconnect
      $other connect $new_net
      line "ECO: diode [$diode getName] moves with [[$iterm getInst] getName]/[[$iterm getMTerm] getName] onto [$new_net getName]"
    }
  }
  return $inst
}

# ---------------------------------------------------------------------------
# 3a. With ECO_GATE_REPEATERS: a clock gate whose registers' clock pins read
# over the slew bar drives a buffer beside it, which drives the registers.
# sg13g2_slgcp_1 has no larger size; on r12 the first pass upsized registers
# on three gate copies' nets and legalization lengthened them, and 12 clock
# pins read up to 212 ps at typical (150 ps allowed). The gate then drives a
# stub, so the registers' clock arrives about as early as before. The bar is
# at slow: there the worst of those pins read 0.355 ns, 1.67 times its
# typical slew, so 0.22 ns stands for about 130 ps at typical. (At 0.169 ns,
# the bar of step 5, a first start buffered 394 gates.)

set repeaters 0
if {$eco::gate_repeaters} {
  set bar $eco::gate_slew_ns
  set repeated [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < $bar} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    set driver [get_full_name [lindex $drivers 0]]
    if {![string match sg13g2_*gcp_* [eco::master_of $driver]] || [dict exists $repeated $driver]} continue
    dict set repeated $driver 1
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] { lappend loads [get_full_name $load] }
    lassign [eco::pin_point $driver] x y
    set buffer [eco::buffer_loads sg13g2_buf_8 $loads $x $y ${eco::prefix}_gate_$repeaters]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    eco::line [format "ECO 3a: %s drives %d clock pins, %s at %.3f ns at slow: %s" $driver [llength $loads] \
      [get_full_name $pin] $slew [$buffer getName]]
    incr repeaters
  }
}
eco::line "ECO 3a: $repeaters clock gates given a buffer"

# ---------------------------------------------------------------------------
# 3b. Slow stages that sizing cannot mend, on paths that still fail: a gate
# of drive 1 or 2 into a long net (run r11: sg13g2_nor2b_2, which has no
# larger size, into 145 fF, 0.83 ns, on the window's discard path, the last
# failing endpoint). A buffer beside the driver takes all the net's loads, so
# the gate drives a stub and the buffer the long wire. A buffer that leaves
# the endpoint's estimated slack worse is taken out again. Nets into a macro
# are left to step 4.

set split 0
dict for {endpoint slack} $failing {
  set endpoint_slack [eco::pin_slack $endpoint max $slow]
  if {$endpoint_slack >= 0} continue
  foreach pin [eco::path_pins $endpoint max $slow] {
    if {$endpoint_slack >= 0} break
    if {![regexp {/(X|Y)$} $pin]} continue
    set master [eco::master_of $pin]
    if {![regexp {^sg13g2_.*_[12]$} $master] || [eco::is_buffer $master] || [eco::is_delay $master]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set cap [expr {[$net capacitance $slow max] * 1e15}]
    if {$cap < $eco::split_cap} continue
    set loads {}
    set macro 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lappend loads [get_full_name $load]
      if {[string match RM_* [eco::master_of [get_full_name $load]]]} { set macro 1 }
    }
    if {$macro || [llength $loads] == 0} continue
    lassign [eco::pin_point $pin] x y
    set buffer [eco::buffer_loads sg13g2_buf_8 $loads $x $y ${eco::prefix}_split_$split]
    set name [$buffer getName]
    set new_slack [eco::pin_slack $endpoint max $slow]
    if {$new_slack < $endpoint_slack} {
      set new_net [[$buffer findITerm X] getNet]
      set old_net [[$buffer findITerm A] getNet]
      foreach iterm [$new_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $old_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      eco::line [format "ECO 3b: %s (%s, %.1f fF) left: a buffer read %.3f ns at %s against %.3f" \
        $pin $master $cap $new_slack $endpoint $endpoint_slack]
      continue
    }
    eco::line [format "ECO 3b: %s (%s, %.1f fF, %d loads): %s, %s %.3f -> %.3f ns (estimate)" \
      $pin $master $cap [llength $loads] $name $endpoint $endpoint_slack $new_slack]
    set endpoint_slack $new_slack
    incr split
  }
}
eco::line "ECO 3b: $split slow stages given a buffer"
eco::summary "after 3b (slow stages)"

# ---------------------------------------------------------------------------
# 3d. With ECO_SLEW_REPAIR: a net whose slew at the slow corner breaks a load
# pin's limit, off every failing path. Run r21's third pass left
# sg13g2_xnor2_1 into 203 fF of wire (2.58 ns, limit 2.51), and the
# sg13g2_a21oi_1 behind it passed 0.69 ns on to an SRAM data input (limit
# 0.60); setup had 30 ns to spare there, so no step above saw it. A buffer
# beside the driver takes the net's loads, as in step 3b; a net into a macro
# gets a larger size of its driver instead. Pad pins face the board and
# clock nets are left to step 5.

proc eco::slew_violators {} {
  set pins {}
  foreach text [split [report::capture report_check_types -max_slew -violators] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+) \(VIOLATED\)} $text -> pin slack]} {
      if {[string match u_pad_* $pin] || [lsearch -exact $pins $pin] >= 0} continue
      lappend pins $pin
    }
  }
  return $pins
}

set slew_fixed 0
if {$eco::slew_repair} {
  set drivers {}
  foreach pin [eco::slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[dict exists $trunk_nets [get_full_name $net]] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set name [get_full_name $driver]
      if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
    }
  }
  foreach driver $drivers {
    set master [eco::master_of $driver]
    if {![string match sg13g2_* $master]} continue
    set net [get_nets -of_objects [get_pins $driver]]
    set cap [expr {[$net capacitance $slow max] * 1e15}]
    set loads {}
    set macro 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lappend loads [get_full_name $load]
      if {[string match RM_* [eco::master_of [get_full_name $load]]]} { set macro 1 }
    }
    if {[llength $loads] == 0} continue
    if {$macro} {
      set larger [regsub {_[0-9]+$} $master {_2}]
      set cell [[ord::get_db] findMaster $larger]
      if {$larger eq $master || $cell == "NULL"} {
        eco::line [format "ECO 3d: %s (%s, %.1f fF) into a macro: no larger size" $driver $master $cap]
        continue
      }
      [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]] swapMaster $cell
      eco::line [format "ECO 3d: %s (%s, %.1f fF) into a macro: sized to %s" $driver $master $cap $larger]
    } else {
      lassign [eco::pin_point $driver] x y
      set buffer [eco::buffer_loads sg13g2_buf_8 $loads $x $y ${eco::prefix}_slew_$slew_fixed]
      eco::line [format "ECO 3d: %s (%s, %.1f fF, %d loads): %s" $driver $master $cap [llength $loads] [$buffer getName]]
    }
    incr slew_fixed
  }
  eco::line "ECO 3d: [llength [eco::slew_violators]] load pins over their slew limit after $slew_fixed repairs (estimate)"
}
eco::line "ECO 3d: $slew_fixed nets repaired for slew"

# ---------------------------------------------------------------------------
# 3c. Useful skew at registers under the setup target: sg13g2_buf_1 cells in
# front of the register's clock pin alone, up to five, move its capture later
# where the paths it launches keep the setup target and hold at its data and
# reset pins stays above the hold target at the fast corner. Each buffer is
# kept only where the endpoint's estimated slack improves. This session
# times the functional mode only, so the scan input of a skewed register
# gets a delay cell as well: its shift path has tens of ns of setup slack,
# and its shift hold loses what the clock gains.

proc eco::unbuffer {buffer} {
  set new_net [[$buffer findITerm X] getNet]
  set old_net [[$buffer findITerm A] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

proc eco::hold_at {register} {
  set worst Inf
  foreach pin {D RESET_B} {
    if {[get_pins -quiet $register/$pin] eq ""} continue
    set worst [expr {min($worst, [eco::pin_slack $register/$pin min [eco::scene fast]])}]
  }
  return $worst
}

set skew_buffers 0
set skewed 0
dict for {endpoint slack} $setup_targets {
  if {![string match */D $endpoint]} continue
  set register [eco::instance_of $endpoint]
  if {[get_pins -quiet $register/CLK] eq "" || [get_pins -quiet $register/Q] eq ""} continue
  set endpoint_slack [eco::pin_slack $endpoint max $slow]
  set count 0
  # With ECO_SKEW_ROUTED, a register under the target in the routed timing
  # takes one buffer even where sizing has lifted its estimate: on r12's
  # second pass an endpoint at +0.043 ns read as met after sizing and came
  # out at -0.007 ns once routed
  while {($endpoint_slack < $eco::setup_target || ($eco::skew_routed && $count == 0 && $slack < $eco::setup_target))
         && $count < 5} {
    lassign [eco::pin_point $register/CLK] x y
    set buffer [eco::buffer_loads sg13g2_buf_1 [list $register/CLK] $x $y ${eco::prefix}_skew_$skew_buffers]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set name [$buffer getName]
    set new_slack [eco::pin_slack $endpoint max $slow]
    set launch [eco::pin_slack $register/Q max $slow]
    set hold [eco::hold_at $register]
    if {$new_slack <= $endpoint_slack || $launch < $eco::setup_target || $hold < $eco::hold_target} {
      eco::unbuffer $buffer
      eco::line [format "ECO 3c: %s not skewed further: a clock buffer read %.3f ns there, %.3f ns launched, hold %.3f ns" \
        $register $new_slack $launch $hold]
      break
    }
    eco::line [format "ECO 3c: %s: %s, %.3f -> %.3f ns (estimate), %.3f ns launched, hold %.3f ns at fast" \
      $register $name $endpoint_slack $new_slack $launch $hold]
    set endpoint_slack $new_slack
    incr skew_buffers
    incr count
  }
  if {$count > 0 && [get_pins -quiet $register/SCD] ne ""} {
    lassign [eco::pin_point $register/SCD] x y
    eco::buffer_loads sg13g2_dlygate4sd3_1 [list $register/SCD] $x $y ${eco::prefix}_skew_scan_$skewed
    incr skewed
  }
}
eco::line "ECO 3c: $skew_buffers clock buffers at $skewed registers"
eco::summary "after 3c (useful skew)"

# ---------------------------------------------------------------------------
# 4. SRAM outputs over their capacitance limit at the slow corner: a buffer at
# the halo edge in front of all loads leaves the pin a short stub.

# The SRAM views' output limit, the smallest max_capacitance in their slow
# Liberty files (pF there)
set sram_cap_limit Inf
foreach file $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *RM_IHPSG13_* [file tail $file]]} continue
  set stream [open $file]
  foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $stream]] {
    set sram_cap_limit [expr {min($sram_cap_limit, 1000.0 * $value)}]
  }
  close $stream
}
if {$sram_cap_limit == Inf} { utl::error FLW 966 "ECO: no max_capacitance in the SRAM views." }
set added 0
foreach inst [get_cells -filter "ref_name=~RM_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] { lappend loads [get_full_name $load] }
    if {[llength $loads] == 0} continue
    set cap [expr {[$net capacitance $slow max] * 1e15}]
    set limit $sram_cap_limit
    if {$cap < $eco::cap_share * $limit} continue
    lassign [eco::pin_point [get_full_name $pin]] x y
    set buffer [eco::buffer_loads sg13g2_buf_4 $loads $x $y ${eco::prefix}_sram_out_$added]
    eco::line [format "ECO 4: %s %.1f fF (limit %.1f fF): %s at (%.1f, %.1f) um" [get_full_name $pin] $cap $limit \
      [$buffer getName] [eco::um [lindex [$buffer getLocation] 0]] [eco::um [lindex [$buffer getLocation] 1]]]
    incr added
  }
}
eco::line "ECO 4: $added SRAM outputs buffered"

# ---------------------------------------------------------------------------
# 5. Clock pins with slow slews on the tree's branch nets. The tree builder
# hung SRAM clock pins and a few registers on nets that also feed the next
# level of buffers, far from the driver. A clock buffer beside the pin drives
# it alone; its delay, added to that pin's insertion, is timed and repaired
# with the rest.

set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set net [get_nets -of_objects $pin]
  set branch 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match clkbuf_* [get_full_name [get_cells -of_objects $load]]]} { set branch 1 }
  }
  set macro [string match RM_* [eco::master_of $name]]
  # Register clock pins: the specification's 150 ps at typical reads about
  # 1.3 times higher at slow; SRAM clock pins against their own limit at fast
  # (0.38 ns), which reads about 0.75 of the slow figure
  if {$macro} { set bar 0.28 } else { set bar [expr {1.3 * $eco::clock_slew_ns}] }
  if {!$branch || $slew < $bar} continue
  lassign [eco::pin_point $name] x y
  set master [expr {$macro ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set buffer [eco::buffer_loads $master [list $name] $x $y ${eco::prefix}_clock_$clock_buffers]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  eco::line [format "ECO 5: %s slew %.3f ns at slow on branch net %s: %s" $name $slew [get_full_name $net] [$buffer getName]]
  incr clock_buffers
}
eco::line "ECO 5: $clock_buffers clock pins given a buffer of their own"
eco::summary "after 4 and 5 (SRAM outputs, clock pins)"

# ---------------------------------------------------------------------------
# 6. Hold: a delay cell in front of each endpoint under the hold target, in
# any mode or corner, sized until its fast-corner delay covers the shortfall;
# only where setup at that pin (slow, functional) keeps 0.5 ns. The cell
# drives that pin alone, so that no functional output net carries it.

set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set inserted 0
dict for {pin slack} $hold_targets {
  if {[get_pins -quiet $pin] eq ""} { utl::error FLW 963 "ECO: hold endpoint $pin not found." }
  set setup [eco::pin_slack $pin max $slow]
  set need [expr {$eco::hold_target - $slack}]
  if {$setup < 0.5 + 3 * $need} {
    eco::line [format "ECO 6: %s hold %.3f ns left: setup there %.3f ns" $pin $slack $setup]
    continue
  }
  lassign [eco::pin_point $pin] x y
  set buffer [eco::buffer_loads [lindex $delay_cells 0] [list $pin] $x $y ${eco::prefix}_hold_$inserted]
  set name [$buffer getName]
  foreach master $delay_cells {
    if {$master ne [[$buffer getMaster] getName]} { replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0] }
    set ends [find_timing_paths -through [get_pins $pin] -path_delay min -scenes $fast -group_path_count 1 -endpoint_path_count 1]
    # An endpoint that only shift mode times (a crossing, held as a false
    # path in the functional constraints) has no path here: it takes the
    # largest delay cell, which its 50 ns shift cycle affords
    if {[llength $ends] == 0} {
      set master [lindex $delay_cells end]
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
      set delay "untimed"
      break
    }
    set delay 0
    foreach point [get_property [lindex $ends 0] points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {$point_pin eq "$name/A"} { set start [get_property $point arrival] }
      if {$point_pin eq $pin} { set delay [expr {[get_property $point arrival] - $start}] }
    }
    if {$delay >= $need} break
  }
  if {[string is double -strict $delay]} { set delay [format "%.3f ns" $delay] }
  eco::line [format "ECO 6: %s hold %.3f ns: %s %s, %s at fast; setup there %.3f ns before" \
    $pin $slack $name $master $delay $setup]
  incr inserted
}
eco::line "ECO 6: $inserted delay cells"
eco::summary "after 6 (hold)"
foreach {min_max label} {max setup min hold} {
  puts $eco::channel [report::capture report_checks -path_delay $min_max -group_path_count 5 -format end]
}

# ---------------------------------------------------------------------------
# Only nets whose pins changed are routed again: every net of a cell that was
# added, removed, resized, moved or reconnected, before and after

proc eco::touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach {term net} $pins { dict set touched $net 1 }
    if {[dict exists $before $name]} {
      foreach {term net} [lindex [dict get $before $name] 2] { dict set touched $net 1 }
    }
  }
  dict for {name record} $before {
    if {[dict exists $present $name]} continue
    foreach {term net} [lindex $record 2] { dict set touched $net 1 }
  }
  return [dict keys $touched]
}

# The stage stops if an edit reaches a clock trunk net
set touched [eco::touched_nets $before]
set reached {}
foreach name $touched {
  if {[dict exists $trunk_nets $name]} { lappend reached $name }
}
if {[llength $reached] > 0} { utl::error FLW 964 "ECO: edits reach the clock trunk nets $reached." }
eco::line "ECO: [llength $touched] nets to route again"

if {$eco::dry_run} {
  eco::line "ECO: dry run, nothing legalized, routed or written"
  close $eco::channel
  exit
}

# ---------------------------------------------------------------------------
# Legalization of the new and resized cells only, with every other cell held
# where it stands

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells that legalization moved join the list
set touched [eco::touched_nets $before]
foreach name $touched {
  if {[dict exists $trunk_nets $name]} { utl::error FLW 965 "ECO: legalization reached the clock trunk net $name." }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} continue
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
eco::line "ECO: [llength $touched] nets routed again"
global_route -end_incremental

# Detailed routing, antennas, filler cells and supply connections. The
# router rewrites the clock trunk nets although no edit touches them: on
# trial a and r10 it dropped the taper of their pin segments and rerouted
# parts of pad_clk_sys and clk_sys_trunk_0, which left 4 LVS opens at the
# trunk buffers' pins in r10, and neither the wire type FIXED nor dont_touch
# stops it. In r11 the trunks were FIXED while routing and restored after,
# and a net that the router had laid beside a rewritten trunk segment then
# stood too close to the restored one (Metal2 spacing, M2.b). So the router
# does not see the trunk nets at all: their wires are kept aside as global
# wires, every shape of them (segments and both metals and the cut of each
# via) becomes a routing obstruction, their pins are disconnected, and after
# the last detailed route the obstructions go, the pins are connected again
# and the wires restored unchanged. The stage stops if a restored wire
# differs from the kept one or a trunk net's pin count changed. (Special
# wires in place of obstructions stopped the router with DRT-0053.)
proc eco::wire_signature {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} { return none }
  # The wire's whole encoding: operation and value of every entry
  set code {}
  for {set i 0} {$i < [$wire count]} {incr i} { lappend code [$wire getOpcode $i] [$wire getData $i] }
  return $code
}
# Every shape of a wire as {layer xmin ymin xmax ymax}, vias by their boxes
proc eco::wire_boxes {wire} {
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
set held_wires [dict create]
set kept_wires [dict create]
set held_pins {}
set obstructions {}
dict for {name flag} $trunk_nets {
  set net [$block findNet $name]
  dict set held_wires $name [list [eco::wire_signature $net] [llength [$net getITerms]] [$net isDoNotTouch]]
  set wire [$net getWire]
  set kept [odb::dbWire_create $net 1]
  $kept append $wire
  dict set kept_wires $name $kept
  foreach box [eco::wire_boxes $wire] {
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
eco::line "ECO: [dict size $held_wires] trunk nets held aside as [llength $obstructions] routing obstructions, [llength $held_pins] pins disconnected"
proc eco::route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
eco::route
# Antennas: repair and route again until the repair finds nothing (r10 left
# one net at a ratio of 255 after a single round)
# check_antennas returns the number of violating nets, as the flow's own
# detailed-route step uses it; repair_antennas' result does not say
# whether anything was found (it read true with no violation in r11's
# first start).
set round 0
while {[check_antennas]} {
  if {$round == 4} { utl::error FLW 967 "ECO: antenna violations left after four repair rounds." }
  incr round
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  eco::route
}
eco::line "ECO: antennas clean after $round repair rounds"
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach held $held_pins {
  lassign $held iterm name
  $iterm connect [$block findNet $name]
}
dict for {name record} $held_wires {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != [lindex $record 1]} {
    utl::error FLW 969 "ECO: trunk net $name gained or lost a pin."
  }
  if {[$net getWire] != "NULL"} {
    utl::error FLW 970 "ECO: the router wired the held trunk net $name."
  }
  set kept [dict get $kept_wires $name]
  [odb::dbWire_create $net 0] append $kept
  odb::dbWire_destroy $kept
  $net setDoNotTouch [lindex $record 2]
  if {[eco::wire_signature $net] ne [lindex $record 0]} {
    utl::error FLW 968 "ECO: trunk net $name could not be restored."
  }
}
eco::line "ECO: [dict size $held_wires] trunk nets restored to their wires before the stage"
filler_placement $::env(BACKEND_FILL_CELLS)
# global_connect passes over dont_touch cells (the scan input delays), so
# their mark is lifted first
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
report::line $eco::channel "ECO: [llength [$block getInsts]] instances written"
close $eco::channel

# Written as 6_1_fill.odb of the ECO's own variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
