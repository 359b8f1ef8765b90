# Fill, detailed route and the antenna check
set input $::env(LEVEL_DIR)/9_groute.odb
source flow/backend/load.tcl

# Fill goes in before the router, which then routes around it, so that no decap lands next to a finished wire.
filler_placement $::env(DROUTE_FILL_CELLS)
check_placement -verbose

# route
set reports $::env(LEVEL_DIR)/reports
detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1

# ASAP7's technology LEF holds no antenna rules and its library no diode, so the check has nothing to find.
# It is run so that a rule added to the kit would show here.
check_antennas -report_file $reports/10_route_antennas.rpt
report_design_area

write_db $::env(LEVEL_DIR)/10_route.odb
