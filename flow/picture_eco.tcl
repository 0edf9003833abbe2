# The area of ECO 2 on the top, plain; the used spares are ringed afterwards. Run in openroad with
# QT_QPA_PLATFORM=offscreen; LEFS, DEF_FILE and IMAGE come from the environment.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -area {118 168 146 236} -resolution 0.035 $::env(IMAGE)
exit
