# clk_sys insertion at most 3.5 ns from its pad, one corner a session: CORNER=slow|typ|fast openroad -exit scripts/check_clk_sys_insertion.tcl
#
# Run from the project's root. Other inputs can be set in the environment: RUN
# (sign-off run folder, default build/signoff/ths_chip), DESIGN (.odb, or a .v
# netlist read with the kit's LEFs), SPEF, SDC, TOP, CLOCK and BOUND_NS. The
# insertion is the late clock arrival at each register clock pin as the
# functional SDC times it, so the SDC's 5% late derate is in it.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc verdict {passed} {
  puts [expr {$passed ? "PASS clk_sys_insertion" : "FAIL clk_sys_insertion"}]
  exit [expr {$passed ? 0 : 1}]
}

proc give_up {text} {
  puts "FAIL $text"
  verdict 0
}

# Corner and its Liberty views
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set role [setting CORNER ""]
if {![dict exists $corners $role]} { give_up "CORNER must be one of [dict keys $corners], not '$role'" }
lassign [dict get $corners $role] corner stdcell io sram

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set libs [list $platform/lib/$stdcell.lib $kit/sg13g2_io/lib/$io.lib]
foreach memory $memories { lappend libs $kit/sg13g2_sram/lib/${memory}_$sram.lib }

set run [setting RUN build/signoff/ths_chip]
set design [setting DESIGN $run/layout/final.odb]
set spef [setting SPEF $run/parasitics/$corner.spef]
set sdc [setting SDC flow/sdc/ths_chip_func.sdc]
set top [setting TOP ths_chip]
set clock_name [setting CLOCK clk_sys]
set bound [setting BOUND_NS 3.5]
foreach file [concat $libs [list $design $spef $sdc]] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# Design, parasitics and constraints
if {[catch {
  foreach lib $libs { read_liberty $lib }
  if {[string match *.odb $design]} {
    read_db $design
  } else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    foreach memory $memories { read_lef $kit/sg13g2_sram/lef/$memory.lef }
    read_verilog $design
    link_design $top
  }
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $role]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} error]} { give_up "loading failed: $error" }

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} { give_up "the SDC defines no clock $clock_name" }
set period [get_property $clock period]
set half [expr {$period / 2.0}]

# Arrival of the active edge at each register clock pin, less the source
# edge it comes from. Every flip-flop and memory of the kit captures at the
# rising transition of its clock pin, so that transition is the insertion;
# a latch closes at the falling one, so both count there. The source edge is
# the latest before the arrival, so an inverting branch is measured from the
# falling edge; latencies stay far below half a period.
set pins [all_registers -clock $clock_name -clock_pins]
if {[llength $pins] == 0} { give_up "no register clock pin on $clock_name" }
set latch_pins [all_registers -clock $clock_name -clock_pins -level_sensitive]
set latches [dict create]
foreach pin $latch_pins { dict set latches [get_full_name $pin] 1 }
set worst -1
set worst_pin ""
set least ""
set over {}
foreach pin $pins {
  set latency -1
  set transitions [expr {[dict exists $latches [get_full_name $pin]] ? {rise fall} : {rise}}]
  foreach transition $transitions {
    set arrival [get_property $pin arrival_max_$transition]
    if {![string is double -strict $arrival]} { give_up "[get_full_name $pin] has no $transition arrival on $clock_name" }
    set edge [expr {floor($arrival / $half) * $half}]
    set latency [expr {max($latency, $arrival - $edge)}]
  }
  if {$latency > $worst} {
    set worst $latency
    set worst_pin [get_full_name $pin]
  }
  if {$least eq "" || $latency < $least} { set least $latency }
  if {$latency > $bound} { lappend over [list $latency [get_full_name $pin]] }
}

set shown 0
foreach entry [lsort -real -decreasing -index 0 $over] {
  if {[incr shown] > 20} {
    puts "FAIL ... and [expr {[llength $over] - 20}] more"
    break
  }
  puts [format "FAIL %s %s: %.3f ns at %s (at most %.2f)" $clock_name $corner [lindex $entry 0] [lindex $entry 1] $bound]
}
set passed [expr {[llength $over] == 0}]
puts [format "%s %s %s: insertion %.3f to %.3f ns over %d register clock pins, worst at %s (at most %.2f)" \
  [expr {$passed ? "PASS" : "FAIL"}] $clock_name $corner $least $worst [llength $pins] $worst_pin $bound]
verdict $passed
