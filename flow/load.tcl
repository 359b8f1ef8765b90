# Libraries of the slow corner and the stage's input database
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $input
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
