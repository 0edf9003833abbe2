# Run in openroad with QT_QPA_PLATFORM=offscreen: LEFS, DEF_FILE and IMAGE from the environment.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
exit
