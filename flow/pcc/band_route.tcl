# Trial global route of the placed top, to judge the band's capacity

source flow/common.tcl

read_db $build_dir/4_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/band_route.congestion
