# Liberty timing model of the routed chip at one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

read_spef $::env(VIEWS_SPEF)

# Constraints of the functional mode, without the board's driving cell
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name ths_chip $::env(VIEWS_OUTPUT)
