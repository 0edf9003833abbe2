source [file join [file dirname [info script]] setup.tcl]
read_db [stage_path 7_eco odb]

# STREAM
# The SRAM macros are abstracts with no layout of their own, so their cells stay empty.
set platform [setting PLATFORM_DIR]
set cells [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
file mkdir [file join [setting BUILD_DIR] final]
write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fakeram.*} \
    [file join [setting BUILD_DIR] final rcb_bank.gds]
