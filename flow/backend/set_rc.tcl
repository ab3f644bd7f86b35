# Wire parasitics for the back end's estimates, one set per corner
#
# Sign-off extracts with OpenRCX and takes the slow corner at 1.12 times the
# extracted capacitance and the fast corner at 0.88 times. Against that
# extraction of run r06, the platform's per-layer values read 10 to 12 % low
# on nets above 50 fF, and up to twice too high on nets below 5 fF (records
# of runs r06 and r07). Repair therefore sees the slow corner at 1.25 times
# the platform's capacitance, so that long nets are buffered for what the
# router lays, and the fast corner at 0.6 times, so that hold repair is not
# flattered on short nets.

source $::env(PLATFORM_DIR)/setRC.tcl

set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream

set corner_scale {slow 1.25 fast 0.6}
set layers [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc]
set wires [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_rc]
if {[llength $layers] != 20 || [llength $wires] != 8} {
  utl::error FLW 927 "Wire parasitics: the platform's setRC.tcl no longer has five layers and two wire classes."
}

foreach {corner scale} $corner_scale {
  foreach {- layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  foreach {- class resistance capacitance} $wires {
    set_wire_rc -$class -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
}
