# Picture of a stage database for the run records. Run headless with
# QT_QPA_PLATFORM=offscreen and openroad -gui.
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
exit
