# Trunk rules and timing repair on the built tree

source $::env(BACKEND_SCRIPTS)/report.tcl

# Port budgets follow the tree, so the constraints are read again now that
# it stands. The flow has dropped SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# The repair steps also hold the crossings as shift mode times them. There the
# tester drives all three clock pads from one source, so every path between
# the clocks gets a zero-cycle hold check, which the functional SDC waives.
# The waiver is lifted here; the edges of the three functional clocks
# coincide at zero, so the check is the same as in shift. The flow writes
# these constraints into 4_cts.sdc, which the later stages read.
foreach from_clock {clk_core clk_sys clk_ring} {
  foreach to_clock {clk_core clk_sys clk_ring} {
    if {$from_clock ne $to_clock} {
      unset_path_exceptions -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    }
  }
}

# Trunks of clk_core and clk_sys at double width and spacing, from the pad
# through single buffers up to the net that branches
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule == "NULL"} {
  set widths {}
  set spacings {}
  for {set level 2} {$level <= 5} {incr level} {
    set layer [$tech findLayer Metal$level]
    lappend widths Metal$level [expr {2 * [$layer getWidth] / 1000.0}]
    lappend spacings Metal$level [expr {2 * [$layer getSpacing] / 1000.0}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}
set trunk_nets {}
foreach clock {clk_core clk_sys} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output != "NULL"} { set net [$output getNet] }
  }
  while 1 {
    lappend trunk_nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![regexp {_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}

set channel [open $::env(REPORTS_DIR)/4_cts_backend.rpt w]

# A sink of a tap that the tree builder left unconnected (seen once, on a
# clock gate, in run r04) joins the nearest leaf net of the same tap that
# still has room under the fanout limit of eight.
proc ::trunk::reconnect_orphans {channel} {
  set block [ord::get_db_block]
  set mended 0
  dict for {tap pins} $::trunk::tap_sinks {
    set orphans {}
    set leaves [dict create]
    foreach pin $pins {
      lassign $pin inst_name term
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} continue
      set iterm [$inst findITerm $term]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        lappend orphans $iterm
      } else {
        dict set leaves [$net getName] $net
      }
    }
    foreach iterm $orphans {
      lassign [::trunk::position $iterm] x y
      set best ""
      dict for {name net} $leaves {
        if {[llength [::trunk::sinks $net]] >= 8} continue
        set drive [::trunk::driver $net]
        if {$drive == "NULL"} continue
        lassign [::trunk::position $drive] dx dy
        set gap [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $gap < $least} {
          set best $net
          set least $gap
        }
      }
      if {$best eq ""} { utl::error FLW 925 "Clock tree: [[$iterm getInst] getName] lost its clock and no leaf of $tap has room." }
      $iterm connect $best
      incr mended
      puts $channel "tree built: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left unconnected; joined [$best getName]"
    }
  }
  puts $channel "tree built: $mended sinks joined again"
  return $mended
}
::trunk::reconnect_orphans $channel
estimate_parasitics -placement

# A register behind a clock gate copy sees the gate's delay on top of the
# tree, since the tree builder balances the copies' clock pins against the
# registers that no gate drives. Buffers ahead of the root of clk_core's
# register tree make up the difference of the two medians at the slow
# corner, one sg13g2_buf_8 at a time while that brings the medians closer.
proc ::trunk::gated {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} { return 0 }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} { return 1 }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} { return 0 }
    set net [get_nets -of_objects $inputs]
  }
  return 0
}

proc ::trunk::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc ::trunk::median_gap {clock} {
  set gated {}
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {[::trunk::gated $pin]} { lappend gated $arrival } else { lappend free $arrival }
  }
  if {[llength $gated] == 0 || [llength $free] == 0} { return 0.0 }
  return [expr {[::trunk::median $gated] - [::trunk::median $free]}]
}

proc ::trunk::balance_gated {channel clock tap} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_${tap}_regs]
  if {$root == "NULL"} {
    utl::error FLW 928 "Clock tree: no register tree root clkbuf_0_${tap}_regs under $tap."
  }
  set gap [::trunk::median_gap $clock]
  puts $channel [format "tree built: %s gated registers %.3f ns behind the others (medians, slow)" $clock $gap]
  for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$root getName]/A] \
      -buffer_name ${clock}_balance_${index}_buf -net_name ${clock}_balance_$index
    set added [[$root findITerm A] getNet]
    set buffer [[::trunk::driver $added] getInst]
    $added setSigType CLOCK
    estimate_parasitics -placement
    set next [::trunk::median_gap $clock]
    if {abs($next) >= abs($gap)} {
      set source [[$buffer findITerm A] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $added
      estimate_parasitics -placement
      break
    }
    set gap $next
    set root $buffer
    puts $channel [format "tree built: %s buffer %s ahead of the register tree, gap %.3f ns" $clock [$buffer getName] $gap]
  }
}
foreach tap [dict keys $::trunk::tap_sinks] {
  if {[string match clk_core_* $tap]} { ::trunk::balance_gated $channel clk_core $tap }
}

report::slack $channel "tree built"
puts $channel [report::capture report_checks -path_delay max -fields {slew cap fanout} -digits 3]
puts $channel [report::capture report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3]
flush $channel

# Slew, capacitance and fanout first: the clock gate copies load each enable
# net with up to eight gates, and the enable drivers sized for one gate gave
# slews of several nanoseconds. Then setup and hold at both corners, and
# legalization.
# SRAM outputs drive a buffer at the edge of the macro's halo, so that the
# macro pin sees a short stub: routed, the record FIFO outputs carried up to
# 224 fF against the pins' 64 fF limit (run r07).
proc ::trunk::buffer_macro_outputs {channel} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net == "NULL"} continue
      set loads [::trunk::sinks $net]
      if {[llength $loads] == 0} continue
      set box [$iterm getBBox]
      lassign [::trunk::free_point [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]] x y
      set buffer [odb::dbInst_create $block $master sram_out_${count}_buf]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block sram_out_$count]
      ::trunk::move_sinks $loads $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr count
    }
  }
  puts $channel "tree built: $count SRAM outputs buffered at the halo edge"
}
::trunk::buffer_macro_outputs $channel
global_connect
estimate_parasitics -placement

# Nets that only test mode drives are constant under the functional case
# analysis, and repair_design passes over them (a test_mode inverter drove
# eight SRAM gates across 1.6 mm at 5.3 ns in run r06), so test_mode is left
# free while the nets are repaired.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report::slack $channel "tree repaired"
foreach clock {clk_core clk_sys clk_ring} {
  report::insertion $channel "tree repaired" $clock
}
foreach clock {clk_sys clk_ring} {
  report::port_registers $channel "tree repaired" $clock
}
report::clock_path $channel "tree repaired" clk_sys
report::trunks $channel "tree repaired"
puts $channel [report::capture report_clock_skew -setup]
puts $channel [report::capture report_checks -path_delay max -group_path_count 5 -format end]
puts $channel [report::capture report_checks -path_delay min -group_path_count 5 -format end]
puts $channel [report::capture report_checks -path_delay max -fields {slew cap fanout} -digits 3]
close $channel

# Slow-corner setup slack for the gate ahead of detailed routing
set stream [open $::env(REPORTS_DIR)/4_cts_wns.txt w]
puts $stream [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
close $stream
