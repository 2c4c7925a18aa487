# Lane ECO on the routed database, after the shift-mode one: the last
# functional setup and hold misses

source flow/common.tcl
source flow/stage_reports.tcl

read_db $build_dir/7_shift.odb
set ::clock_tree_built 1
# The wires are read before the constraints, whose port budgets take as
# reference the register nearest the mean clock arrival as timed then.
read_parasitics $build_dir/7_shift.spef
read_constraints
set_propagated_clock [all_clocks]

proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

proc worst_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco: no $delay paths"
    }
    return [get_property [lindex $paths 0] slack]
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# edits
# Fill comes out first, so that repair has room next to the paths it
# touches; only the cells that the repair adds, moves or resizes lose their
# wires.
remove_fillers
set before [placed_cells]
global_route -start_incremental
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 3

# Where repair leaves hold on a register that a port drives alone, one
# buffer goes at its D pin, while setup keeps 30 ps for it.
set padded 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup < 30} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_pad_$padded -net_name eco_hold_pad_net_$padded
    incr padded
}
puts "eco: $padded hold buffers put in by hand"

# kept shift-mode hold misses
# The shift-mode ECO keeps its buffers off the functional mode's critical
# paths and lists their endpoints that still miss shift-mode hold in
# 7_shift.kept. Each takes SLVT buffers at its D pin until its hold at the
# fast corner has gained the miss and 5 ps, while its functional setup
# keeps 5 ps. This session times the functional mode only, so the gain is
# read against pclk: the data path's delay is the same in both modes. On
# the flow of the merger order change two such endpoints were left, the
# reset into u_clk.reset_pack_n at -1.4 ps and a probe register at -0.6 ps.
proc endpoint_slacks {endpoint} {
    set hold_paths [find_timing_paths -path_delay min -corner fast -to $endpoint]
    set setup_paths [find_timing_paths -path_delay max -to $endpoint]
    if {![llength $hold_paths] || ![llength $setup_paths]} {
        error "eco: no functional paths to [get_full_name $endpoint]"
    }
    list [get_property [lindex $hold_paths 0] slack] [get_property [lindex $setup_paths 0] slack]
}
set kept_buffers 0
set kept_file [open $build_dir/7_shift.kept]
foreach line [split [read $kept_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name miss
    set endpoint [get_pins $name]
    lassign [endpoint_slacks $endpoint] hold_start setup_start
    set target [expr {$hold_start - $miss + 5}]
    set hold $hold_start
    set setup $setup_start
    for {set round 0} {$round < 4 && $hold < $target} {incr round} {
        set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $endpoint \
          -buffer_name kept_hold_pad_$kept_buffers -net_name kept_hold_pad_net_$kept_buffers]
        set buffer [$inst getName]
        lassign [endpoint_slacks $endpoint] next_hold next_setup
        if {$next_setup < 5} {
            remove_buffers $buffer
            break
        }
        set hold $next_hold
        set setup $next_setup
        incr kept_buffers
    }
    puts [format "eco: kept %s, shift-mode miss %.1f ps, functional hold at the fast corner %.1f to %.1f ps (target %.1f), setup %.1f to %.1f ps" \
        $name $miss $hold_start $hold $target $setup_start $setup]
}
close $kept_file
puts "eco: $kept_buffers SLVT buffers added at kept endpoints"

# Unchanged cells are locked, so legalization moves only the new and
# resized ones.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $touched cells added, moved or resized"

# route
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -end_incremental
detailed_route -output_drc $build_dir/8_eco.drc -verbose 1

set antenna_nets [check_antennas -report_file $build_dir/8_eco.antenna]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc $build_dir/8_eco.drc -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/8_eco.antenna]
}

# fill
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# The database is written before the extraction, which drops the router's
# patches from it.
write_stage 8_eco

# timing on extracted wires
extract_to $build_dir/8_eco.spef

set report $build_dir/8_eco.timing
report_clock_skew > $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
write_worst_paths $build_dir/8_eco_worst_paths.txt

set violations 0
if {[file exists $build_dir/8_eco.drc]} {
    set drc [open $build_dir/8_eco.drc]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

write_clock_summary $build_dir/8_eco.summary {pclk pclk2 rclk}
set summary [open $build_dir/8_eco.summary a]
puts $summary [format "%-28s %d" drc_violations $violations]
puts $summary [format "%-28s %s" antenna_nets $antenna_nets]
puts $summary [format "%-28s %d" eco_cells $touched]
puts $summary [format "%-28s %.1f" setup_before_ps $setup_before]
puts $summary [format "%-28s %.1f" hold_before_ps $hold_before]
close $summary
