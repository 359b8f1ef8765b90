# Placed level picture, registers by clock
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
set input $::env(LEVEL_DIR)/$stage.odb
source flow/load.tcl
read_sdc $::env(SDC)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set group 0
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    gui::highlight_inst [[sta::sta_to_db_inst $register] getName] [expr {$group % 8}]
  }
  incr group
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 480 $::env(LEVEL_DIR)/$stage.png
exit
