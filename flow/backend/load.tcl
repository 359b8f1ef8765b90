# Slow and fast corners and the stage's input database
define_corners ss ff
foreach lib $::env(LIBERTY_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBERTY_FF) {
  read_liberty -corner ff $lib
}
read_db $input
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M4 to M6, so they are estimated as M5 (19 ohm/um) and not at the platform's
# 51 ohm/um, which would inflate every tree delay.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(LAYERS_MIN)-$::env(LAYERS_MAX) -clock M4-$::env(LAYERS_MAX)
set_dont_use $::env(DONT_USE)
