# Lane placement: global, scan stitching, repair and legalization

source flow/common.tcl
source flow/scan_chains.tcl

read_db $build_dir/3_pdn.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M4-M6

# global placement
global_placement -timing_driven -density 0.70 -random_seed 1

# scan chains
stitch_scan_chains {0 1 2 3 4 5 6 7}

# port buffers
# Inputs held by case analysis in this mode are skipped by buffer_ports and
# get theirs by hand, since sclk and scan_en switch in shift mode.
buffer_ports -inputs -outputs
foreach port {sclk scan_en scan_mode} {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}

# repair
# scan_en is held by case analysis in this mode, and still needs its tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# legalization
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report $build_dir/4_place.timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_tns >> $report
report_wns >> $report

write_worst_paths $build_dir/worst_paths.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Slacks per clock come from the worst path of each path group, which the
# constraints make one per capturing clock.
set summary [open $build_dir/4_place.summary w]
puts $summary [format "%-26s %s" design $design]
set clock_slack [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    if {![dict exists $clock_slack $clock]} {
        dict set clock_slack $clock [get_property $path slack]
    }
}
dict for {clock slack} $clock_slack {
    puts $summary [format "%-26s %.1f" "worst_slack_ps.$clock" $slack]
}
# Each clock's failing endpoints, for the placement check's pending rows:
# their count, then the 20 worst by name.
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    if {$clock eq "" || $slack >= 0} {
        continue
    }
    set clock [get_name $clock]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $failing $clock $endpoint] || $slack < [dict get $failing $clock $endpoint]} {
        dict set failing $clock $endpoint $slack
    }
}
dict for {clock slack} $clock_slack {
    set entries {}
    if {[dict exists $failing $clock]} {
        dict for {endpoint value} [dict get $failing $clock] {
            lappend entries [list $value $endpoint]
        }
    }
    puts $summary [format "%-26s %d" "failing_endpoints.$clock" [llength $entries]]
    foreach entry [lrange [lsort -real -index 0 $entries] 0 19] {
        puts $summary [format "%-26s %.1f %s" "failing_endpoint.$clock" {*}$entry]
    }
}
puts $summary [format "%-26s %.1f" worst_slack_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "%-26s %.1f" tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-26s %.1f" worst_hold_ps [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "%-26s %d" cells $cells]
puts $summary [format "%-26s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-26s %.1f" core_area_um2 $core_area]
puts $summary [format "%-26s %.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-26s %.1f" utilization_with_taps_pct [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $summary

write_stage 4_place
