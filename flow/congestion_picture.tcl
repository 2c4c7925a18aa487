# Picture of the lane's routing congestion after the clock tree, from the DEF
#
# The picture comes from a global route of its own, made here on the same
# placement and layers, because the layout database can't be read by this tool.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/5_cts.def

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion

gui::set_heatmap Routing LayerDirection 1
save_image -width 800 -resolution 0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Heat Maps/Routing Congestion true} \
    $::env(BUILD_DIR)/groute_congestion.png
