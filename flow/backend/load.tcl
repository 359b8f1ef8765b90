# corners and database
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

# We estimate clock wires as an upper layer (19 ohm/um on M5, 12 on M6), where they are routed, because the
# platform's 51 ohm/um would inflate every tree delay.
set_wire_rc -clock -layer $::env(LAYERS_CLOCK_RC)
set_routing_layers -signal $::env(LAYERS_MIN)-$::env(LAYERS_MAX) -clock $::env(LAYERS_CLOCK_MIN)-$::env(LAYERS_MAX)
set_dont_use $::env(DONT_USE)
