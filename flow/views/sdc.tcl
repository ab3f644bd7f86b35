# Constraints of one mode as the timer holds them on the routed chip

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
