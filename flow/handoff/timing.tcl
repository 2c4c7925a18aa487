# Timing of one routed level at one mode and corner, for the hand-off

source flow/common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set prefix $::env(HANDOFF_PREFIX)
file mkdir [file dirname $prefix]

read_db $build_dir/final.odb
set ::clock_tree_built 1
# The wires are read before the constraints, as in the ECO, so that the
# port budgets take the same reference registers.
read_parasitics $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]

write_sdc -digits 4 $prefix.sdc
check_setup -verbose > $prefix.check

# slack by path group
report_checks -path_delay max -group_path_count 1 -format slack_only -digits 1 > $prefix.groups
report_checks -path_delay min -group_path_count 1 -format slack_only -digits 1 >> $prefix.groups

# The group report keeps the clock-gating checks that the timer infers at
# the clock selects in shift mode. The rest drops them, as the shift-mode
# ECO does, since the selects are static in either mode.
if {$mode eq "shift"} {
    drop_inferred_gating_checks
}

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}

# slack by capturing clock
# The summary is written under another name and renamed last, so that make
# takes a session that stopped short as not done.
set summary [open $prefix.summary.new w]
puts $summary "design $design"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "sdc $::env(SDC_FILE)"
puts $summary "libraries [llength $::env(LIB_FILES)]"
puts $summary "inferred_gating_checks [expr {$mode eq "shift" ? "dropped" : "kept"}]"
puts $summary [format "%-5s %-10s %10s %12s %9s" check clock worst_ps tns_ps failing]
foreach {kind delay} {setup max hold min} {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set clock [clock_name $path endpoint]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set clock [clock_name $path endpoint]
        if {![dict exists $total $clock]} {
            dict set total $clock 0.0
        }
        dict set total $clock [expr {[dict get $total $clock] + [get_property $path slack]}]
        dict incr failing $clock
    }
    if {![dict size $worst]} {
        error "handoff timing: no $kind paths"
    }
    foreach clock [lsort [dict keys $worst]] {
        set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
        set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
        puts $summary [format "%-5s %-10s %10.1f %12.1f %9d" $kind $clock [dict get $worst $clock] $sum $count]
    }
}
close $summary

# worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $prefix.paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $prefix.paths

# port budgets
# One line a bus: the worst path from an input or to an output, setup and
# hold, with the ends of the worst setup path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set buses [dict create]
foreach port [get_ports *] {
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend buses $bus $port
}
set budgets [open $prefix.ports w]
puts $budgets [format "%-16s %-6s %4s %-9s %9s %9s  %s" port dir bits clock setup_ps hold_ps "worst setup path"]
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set direction [get_property [lindex $ports 0] direction]
    if {$direction in {power ground}} {
        continue
    }
    if {$bus in $clock_ports} {
        puts $budgets [format "%-16s %-6s %4d %-9s %9s %9s  %s" $bus $direction [llength $ports] - - - "clock source"]
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    set clock -
    set ends "no timed path"
    foreach delay {max min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend figures -
            continue
        }
        set path [lindex $paths 0]
        lappend figures [format %.1f [get_property $path slack]]
        if {$delay eq "max"} {
            set clock [clock_name $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $budgets [format "%-16s %-6s %4d %-9s %9s %9s  %s" $bus $direction [llength $ports] $clock {*}$figures $ends]
}
close $budgets
file rename -force $prefix.summary.new $prefix.summary
puts "handoff timing: $design $mode $corner written to $prefix.*"
