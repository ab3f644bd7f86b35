# Netlists read back into Yosys: every cell of the plain netlist must match
# its Liberty view, and the supply netlist must hold the same cells and ports
# plus the supplies.

proc selected {selection} {
  set file $::env(VIEWS_WORK)/selection.txt
  yosys tee -q -o $file select -list $selection
  set stream [open $file]
  set names [lsort [split [string trim [read $stream]] \n]]
  close $stream
  return $names
}

# Netlist without supplies, against the cells' Liberty views
foreach lib $::env(VIEWS_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(VIEWS_VERILOG)
yosys hierarchy -check -top ths_chip
set ports [selected ths_chip/x:*]
set cells [selected ths_chip/c:*]
if {[llength $cells] == 0} { error "$::env(VIEWS_VERILOG) holds no cells" }

# Netlist with supplies. The Liberty views have no supply pins, so its cells
# stay unresolved and are compared by name.
yosys design -reset
yosys read_verilog $::env(VIEWS_PG_VERILOG)
yosys hierarchy -top ths_chip
set pg_ports [selected ths_chip/x:*]
set missing [lmap port $ports { if {$port in $pg_ports} continue; set port }]
if {[llength $missing]} { error "$::env(VIEWS_PG_VERILOG) lacks the ports $missing" }
set supplies [lmap port $pg_ports { if {$port in $ports} continue; lindex [split $port /] end }]
if {[lsort $supplies] ne {IOVDD IOVSS VDD VSS}} {
  error "$::env(VIEWS_PG_VERILOG) adds the ports {$supplies}, not the four supplies"
}
if {[selected ths_chip/c:*] ne $cells} {
  error "$::env(VIEWS_PG_VERILOG) and $::env(VIEWS_VERILOG) hold different cells"
}

yosys log "netlists: [llength $ports] ports, [llength $cells] cells, supplies $supplies"
