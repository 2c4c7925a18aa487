# Picture of the placed layout, from the DEF, with the supply nets hidden

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/4_place.def

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD_DIR)/place.png
