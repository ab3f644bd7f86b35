# Clock trunk nets for the route stage
#
# The trunk nets are dont_touch from the tree on, and the flow's antenna
# repair after detailed routing stops with ODB-0373 when a trunk wire breaks
# the antenna rule at its buffer's input (run r21, clk_core_trunk_0). They
# are released for this stage, so that such a pin gets its diode, and
# post_detail_route.tcl marks them again.

set ::released_trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] eq "clock_trunk" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::released_trunk_nets [$net getName]
  }
}
puts "Trunk nets released for antenna repair: [llength $::released_trunk_nets]"
