# Run in openroad with QT_QPA_PLATFORM=offscreen; LEFS, DEF_FILE and IMAGE come from the environment.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -resolution 0.1 $::env(IMAGE)
exit
