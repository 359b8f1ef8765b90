# Global route congestion picture
set input $::env(LEVEL_DIR)/8_repair.odb
source flow/backend/load.tcl
set_global_routing_layer_adjustment $::env(LAYERS_MIN)-$::env(LAYERS_MAX) $::env(GROUTE_ADJUSTMENT)
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 960 $::env(LEVEL_DIR)/9_groute_congestion.png
exit
