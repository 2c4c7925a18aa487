# Picture of the placed layout, from the DEF

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/4_place.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(BUILD_DIR)/place.png
