# Estimated parasitics before extraction
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)

# We estimate clock wires as M5, because they run on M4 to M6 and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
if {[catch {estimate_parasitics -global_routing -spef_file $::env(CHECK_OUTPUT)}]} {
  puts "no global routes in $::env(CHECK_ODB), so parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $::env(CHECK_OUTPUT)
}
