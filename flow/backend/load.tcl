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

# Clock wires are routed on the level's upper layers, so they are estimated as one of those (19 ohm/um on M5,
# 12 on M6) and not at the platform's 51 ohm/um, which would inflate every tree delay.
set_wire_rc -clock -layer $::env(LAYERS_CLOCK_RC)
set_routing_layers -signal $::env(LAYERS_MIN)-$::env(LAYERS_MAX) -clock $::env(LAYERS_CLOCK_MIN)-$::env(LAYERS_MAX)
set_dont_use $::env(DONT_USE)
