# Abstract LEF and netlists of the routed chip

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

write_abstract_lef $::env(VIEWS_LEF)

# The netlists leave out the cells that the flow's own final netlist leaves
# out: fillers, pad spacers and corners, bond pads and antenna diodes.
set physical_types {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set drop [expr {[get_lib_cells -quiet */[$master getName]] eq ""}]
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { set drop 0 }
    }
    foreach pattern $physical_types {
      if {[string match $pattern [$master getType]]} { set drop 1 }
    }
    if {$drop} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_VERILOG)
