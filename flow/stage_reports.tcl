# Clock tree and slack figures of the lane's stages after placement

# Late arrival of the rising edge at every register of a clock, in ps from
# the clock's own edge. Clock gates and the divider flops are left out,
# since they are roots of other trees, not sinks.
proc sink_latencies {clock} {
    set roots {}
    foreach generated [all_clocks] {
        if {![get_property $generated is_generated]} {
            continue
        }
        foreach source [get_property $generated sources] {
            lappend roots [get_full_name [get_cells -of_objects $source]]
        }
    }
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]] || [get_full_name $cell] in $roots} {
            continue
        }
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean [expr {$high - $low}]]
}

# Worst slack, total negative slack and the endpoints with negative slack
# (name -> slack) of each capturing clock, setup (max) or hold (min).
proc clock_slacks {delay} {
    set result [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $result $clock] || $slack < [lindex [dict get $result $clock] 0]} {
            dict set result $clock [list $slack 0.0 [dict create]]
        }
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        lassign [dict get $result $clock] worst total failing
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
            dict set failing $endpoint $slack
        }
        dict set result $clock [list $worst [expr {$total + $slack}] $failing]
    }
    return $result
}

# The count of a clock's failing endpoints (name -> slack), then the 20 worst
# by name, which the routed-figures check holds to the pending rows.
proc write_failing_endpoints {summary kind clock failing} {
    puts $summary [format "%-28s %d" "${kind}_failing_endpoints.$clock" [dict size $failing]]
    set entries {}
    dict for {endpoint slack} $failing {
        lappend entries [list $slack $endpoint]
    }
    foreach entry [lrange [lsort -real -index 0 $entries] 0 19] {
        puts $summary [format "%-28s %.1f %s" "${kind}_failing_endpoint.$clock" {*}$entry]
    }
}

# One line a figure, "name value", for the stage's summary file.
proc write_clock_summary {file_name clocks} {
    set summary [open $file_name w]
    set family {}
    foreach clock $clocks {
        set latencies [sink_latencies $clock]
        lassign [spread $latencies] low high mean skew
        puts $summary [format "%-28s %d" "sinks.$clock" [llength $latencies]]
        puts $summary [format "%-28s %.1f" "insertion_min_ps.$clock" $low]
        puts $summary [format "%-28s %.1f" "insertion_max_ps.$clock" $high]
        puts $summary [format "%-28s %.1f" "insertion_mean_ps.$clock" $mean]
        puts $summary [format "%-28s %.1f" "skew_ps.$clock" $skew]
        if {$clock in {pclk pclk2}} {
            lappend family {*}$latencies
        }
    }
    if {[llength $family]} {
        puts $summary [format "%-28s %.1f" "skew_ps.pclk_family" [lindex [spread $family] 3]]
    }
    foreach {kind delay} {setup max hold min} {
        dict for {clock figures} [clock_slacks $delay] {
            lassign $figures worst total failing
            puts $summary [format "%-28s %.1f" "${kind}_wns_ps.$clock" $worst]
            puts $summary [format "%-28s %.1f" "${kind}_tns_ps.$clock" $total]
            write_failing_endpoints $summary $kind $clock $failing
        }
    }
    close $summary
}

proc count_instances {} {
    llength [[ord::get_db_block] getInsts]
}
