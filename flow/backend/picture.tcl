# Routed level picture
set input $::env(LEVEL_DIR)/final.odb
source flow/load.tcl

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(LEVEL_DIR)/final.png
exit
