# Parasitics estimated from global routes (or from placement before them), for work ahead of extraction
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)

# Clock wires run on M4 to M6, so they are estimated as M5 and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
if {[catch {estimate_parasitics -global_routing -spef_file $::env(CHECK_OUTPUT)}]} {
  puts "no global routes in $::env(CHECK_ODB), so parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $::env(CHECK_OUTPUT)
}
