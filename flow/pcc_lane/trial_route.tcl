# Trial global route of the placed lane, to judge the crossbar's congestion

source flow/common.tcl

read_db $build_dir/4_place.odb

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/trial_route.congestion
