# The picture of flow/lib/picture.tcl over the die exactly, so that marks can be drawn on it by
# coordinates. Run in openroad with QT_QPA_PLATFORM=offscreen; LEFS, DEF_FILE and IMAGE come from the
# environment.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($unit)} }]
save_image -area $area -resolution 0.1 $::env(IMAGE)
exit
