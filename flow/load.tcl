# slow corner libraries and database
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $input
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl

# We take M8 and M9 resistance from the extraction rules, because the kit gives none and the grid analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
