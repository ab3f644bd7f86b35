# Abstract and timing models read back into OpenROAD: each Liberty model
# must hold the cell ths_chip with exactly the pins of the abstract.

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster ths_chip]
if {$master eq "NULL"} { error "$::env(VIEWS_LEF) holds no macro ths_chip" }
set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
if {[llength $lef_pins] == 0} { error "$::env(VIEWS_LEF) gives ths_chip no pins" }

foreach model $::env(VIEWS_MODELS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  if {[get_lib_cells -quiet $library/ths_chip] eq ""} { error "$model holds no cell $library/ths_chip" }
  set pins [lsort [lmap pin [get_lib_pins $library/ths_chip/*] { if {[$pin is_bus]} continue; get_name $pin }]]
  if {$pins ne $lef_pins} { error "the pins of $library/ths_chip differ from those of the abstract" }
  puts "model $library: [llength $pins] pins"
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "abstract: [llength $lef_pins] pins, [expr {[$master getWidth] / double($micron)}] by [expr {[$master getHeight] / double($micron)}] um"
