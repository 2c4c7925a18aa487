# Shift-mode hold ECO on a level's routed database
#
# The flow repairs timing in the functional mode. In shift mode sclk reaches
# every register through the clock selects, whose trees differ in depth, so
# register pairs that share a tree in the functional mode, and the scan
# inputs, can miss hold there. This session reads the shift-mode SDC, pads
# the hold misses at both corners, away from the functional mode's critical
# endpoints (flow/critical_endpoints.tcl), and routes the new cells; the
# functional ECO runs after it on the result.

source flow/common.tcl

set routing_layers [dict create pcc_lane {M2-M6 M4-M6} pcc {M2-M7 M4-M7}]
if {![dict exists $routing_layers $design]} {
    error "shift eco: no routing layers for $design"
}
lassign [dict get $routing_layers $design] signal_layers clock_layers

read_db $build_dir/7_route.odb
set ::clock_tree_built 1
# The wires are read before the constraints, whose port budgets take as
# reference the register nearest the mean clock arrival as timed then.
read_parasitics $build_dir/7_route.spef
read_constraints
drop_inferred_gating_checks
set_propagated_clock [all_clocks]

proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Worst hold slack and the count of missing endpoints, over both corners.
proc hold_figures {} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "shift eco: no hold paths"
    }
    set worst [get_property [lindex $paths 0] slack]
    set missing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    return [list $worst $missing]
}

# Nets on the functional mode's critical paths take no shift-mode buffer;
# their misses stay for the report.
set protected_pins {}
set protected_nets {}
set path_pins [dict create]
set critical [open $build_dir/7_route.critical]
foreach line [split [read $critical] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line kind name
    set pin [get_pins $name]
    dict set path_pins [get_full_name $pin] 1
    if {$kind eq "endpoint"} {
        lappend protected_pins [get_full_name $pin]
    } elseif {$kind ne "path"} {
        error "shift eco: unknown line in 7_route.critical: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        lappend protected_nets [get_full_name $net]
    }
}
close $critical
set protected_nets [lsort -unique $protected_nets]
if {[llength $protected_nets]} {
    set_dont_touch [get_nets $protected_nets]
}
puts "shift eco: [llength $protected_nets] nets of [llength $protected_pins] functional endpoints kept"

lassign [hold_figures] hold_before missing_before
puts "shift eco: before, hold [format %.1f $hold_before] ps on $missing_before endpoints"

# edits
remove_fillers
set before [placed_cells]
global_route -start_incremental

# routed balance
# The clock tree stage balances sclk on placement estimates, and routing
# moves the groups apart. A group is a clock select with the registers
# behind it, or at the top a lane, timed by the arrival at its pin and the
# latest register of its shift-mode view. On the lane of 53df3c3's flow the
# select with most registers came 12 ps ahead of the other two at the slow
# corner, which moved the port budgets' reference register with it and
# left probe inputs 5 ps short of shift-mode hold in the whole sign-off. At
# the top of c4f9f66's flow lane 0's registers took sclk 109 ps after lane
# 3's and 99 ps after the top's own, so that flat timing missed shift-mode
# hold at lane 0's probe inputs and at the egress outputs. Only shift mode
# times these pins.
set block [ord::get_db_block]
source flow/shift_selects.tcl
if {$design eq "pcc"} {
    source $flow_dir/tree_reports.tcl
    set lane_shift_view $::env(LANE_SHIFT_VIEW)
}

proc group_arrivals {} {
    set arrivals [mean_by_select]
    if {$::design eq "pcc"} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne "pcc_lane"} {
                continue
            }
            set pin [lane_sclk_pin $inst]
            set view [lane_view_insertion sclk [get_property $pin slew_max_rise] $::lane_shift_view]
            dict set arrivals $inst [expr {[get_property $pin arrival_max_rise] + [lindex $view 1]}]
        }
    }
    return $arrivals
}

proc lane_sclk_pin {inst} {
    get_pins "[get_full_name [get_cells [$inst getName]]]/sclk"
}

proc group_pins {group} {
    if {[[$group getMaster] getName] eq "pcc_lane"} {
        return [list [lane_sclk_pin $group]]
    }
    return [sclk_pins $group]
}

# At the top, where the routed trunk runs faster than its estimate and the
# western lanes' pads come out too long, a lane more than 8 ps later than
# the latest of the top's selects first gives back pads of its own, one a
# round: a later tree would cost every shift-mode port budget its share of
# the derate. The distribution is kept from repairs since the tree stage,
# so the nets are opened for each edit and kept again after it.
set balance_removed 0
set reroute_nets {}
# The latest lane gives back a pad, one a round, while it comes more than
# 8 ps after the latest of the top's selects or after the next latest lane:
# on a trial that kept the selects' rule alone, lane 2 stayed 22 ps after
# the other lanes at the fast corner and missed flat shift-mode hold at its
# probe inputs. Arrivals are read once, on the routed wires, and each pad
# taken out is counted off its lane by the delay it had, from its input pin
# to the lane's pin: read again after an edit, the merged net has no
# extracted wire, and on that trial the trimmed lanes came out 10 to 17 ps
# earlier than the timer then said.
# The router's resizer keeps a buffer that drives a block's pin, so a pad
# goes by hand: its loads move to its input net.
proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    $pad setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $input setDoNotTouch 1
    lappend ::reroute_nets [$input getName]
    incr ::balance_removed
}
if {$design eq "pcc"} {
    set arrivals [group_arrivals]
    dict for {group arrival} $arrivals {
        puts [format "shift eco: group %s at %.1f ps" [$group getName] $arrival]
    }
    # Pads are taken off a chain from the pin back, so each delay is read
    # before any edit.
    # The lanes' registers at the fast corner, where shift-mode hold binds:
    # the arrival at a lane's pin plus the latest register of the lane's
    # fast shift-mode view at that pin's slew. Each pad's delay at that
    # corner is read with its delay at the slow one, before any edit.
    set lane_shift_fast_view ""
    foreach lib $::env(FAST_LIB_FILES) {
        if {[string match *pcc_lane_shift_fast*.lib $lib]} {
            set lane_shift_fast_view $lib
        }
    }
    if {$lane_shift_fast_view eq ""} {
        error "shift eco: no fast shift-mode view of the lane among the fast libraries"
    }
    proc fast_insertion {slew} {
        lindex [lane_view_insertion sclk $slew $::lane_shift_fast_view] 1
    }
    set chains [dict create]
    set fast_arrivals [dict create]
    set fast_slews [dict create]
    foreach group [dict keys $arrivals] {
        if {[[$group getMaster] getName] ne "pcc_lane"} {
            continue
        }
        set chain {}
        set pin [lindex [group_pins $group] 0]
        while {1} {
            set driver ""
            foreach iterm [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sclk_*delay* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
            set fast_delay [expr {[get_property $pin arrival_min_rise] - [get_property [get_pins [$driver getName]/A] arrival_min_rise]}]
            lappend chain [list $driver $delay $fast_delay]
            set pin [get_pins [$driver getName]/A]
        }
        dict set chains $group $chain
        set lane_pin [lindex [group_pins $group] 0]
        dict set fast_arrivals $group [get_property $lane_pin arrival_min_rise]
        dict set fast_slews $group [get_property $lane_pin slew_min_rise]
    }
    set selects_latest 0
    dict for {group arrival} $arrivals {
        if {[[$group getMaster] getName] ne "pcc_lane"} {
            set selects_latest [expr {max($selects_latest, $arrival)}]
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        set lanes [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {group arrival} $arrivals {
            if {[[$group getMaster] getName] ne "pcc_lane"} continue
            list $group $arrival
        }]]]
        lassign $lanes late late_arrival next next_arrival
        set chain [dict get $chains $late]
        if {![llength $chain]} {
            break
        }
        if {$late_arrival - $selects_latest <= 8 && $late_arrival - $next_arrival <= 8} {
            break
        }
        lassign [lindex $chain 0] pad delay fast_delay
        puts [format "shift eco: %s gives back %s, %.1f ps" [$late getName] [$pad getName] $delay]
        remove_pad $pad
        dict set chains $late [lrange $chain 1 end]
        dict set arrivals $late [expr {$late_arrival - $delay}]
        dict set fast_arrivals $late [expr {[dict get $fast_arrivals $late] - $fast_delay}]
    }

    # Each lane then gives back pads while it comes later than 24 ps before
    # the mean arrival of the top's own scan flops, as long as it stays
    # within 46 ps of it (a pad takes 22 or 36 ps), about the lead that the
    # tree stage gave it (flow/pcc/shift_tree.tcl). The top's port budgets
    # count from a register at that mean, and a lane's probe pins keep
    # little functional setup for shift-mode hold buffers, so the lanes'
    # registers must take sclk a little ahead of it; the top's registers'
    # lead over the lanes costs the hold of each top register that an input
    # feeds at the chip, whose budgets count from the lanes' mean. On the
    # flow of 35100ea the lanes stood from 19 ps ahead to 17 ps behind that
    # mean, 4,097 lane pins missed by up to 47 ps after the ECO, and their
    # functional setup could not take the rest; with a window of 10 to 50
    # ps the lanes stood 58 to 67 ps ahead of it after the routed trim, and
    # flat timing missed accepted's shift-mode hold by 18.7 ps.
    set top_arrivals {}
    foreach pin [all_registers -clock sclk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend top_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    puts [format "shift eco: the top's %d scan flops take sclk at %.1f ps on average" [llength $top_arrivals] $top_mean]
    dict for {group arrival} $arrivals {
        if {[[$group getMaster] getName] ne "pcc_lane"} {
            continue
        }
        set chain [dict get $chains $group]
        while {[llength $chain] && $arrival > $top_mean - 24} {
            lassign [lindex $chain 0] pad delay fast_delay
            if {$arrival - $delay < $top_mean - 46} {
                break
            }
            puts [format "shift eco: %s gives back %s, %.1f ps, ahead of the top's mean" [$group getName] [$pad getName] $delay]
            remove_pad $pad
            set chain [lrange $chain 1 end]
            set arrival [expr {$arrival - $delay}]
            dict set fast_arrivals $group [expr {[dict get $fast_arrivals $group] - $fast_delay}]
        }
        dict set chains $group $chain
        dict set arrivals $group $arrival
    }
    dict for {group arrival} $arrivals {
        puts [format "shift eco: group %s now %.1f ps, counted" [$group getName] $arrival]
    }

    # The lanes are balanced at the slow corner, and the pads, cells with
    # little wire, take a smaller share of a lane's tree at the fast corner
    # than the trunk's wire does, so the lanes drift apart there. The latest
    # lane at the fast corner, if more than 4 ps after the lanes' mean
    # there, trades its pad at the pin (some 13 ps at the fast corner) for
    # a BUFx2 (some 9 ps). At the chip the shift-mode budgets count from the
    # mean over both levels, and the lanes' probe pins keep little room for
    # hold buffers: on the flow of 1e24131 lane 2's registers took sclk 4.3
    # ps after that mean at the fast corner, and flat timing missed
    # shift-mode hold at 73 of its probe inputs, by up to 2.4 ps.
    set fast_totals [dict create]
    dict for {group fast} $fast_arrivals {
        dict set fast_totals $group [expr {$fast + [fast_insertion [dict get $fast_slews $group]]}]
        puts [format "shift eco: %s at %.1f ps at the fast corner (pin %.1f, slew %.1f)" [$group getName] [dict get $fast_totals $group] $fast [dict get $fast_slews $group]]
    }
    set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast_totals]] / [dict size $fast_totals]}]
    set late [lindex [lsort -real -decreasing -stride 2 -index 1 $fast_totals] 0]
    set late_total [dict get $fast_totals $late]
    set chain [dict get $chains $late]
    if {$late_total - $fast_mean > 4 && [llength $chain]} {
        lassign [lindex $chain 0] pad delay fast_delay
        set pin [lindex [group_pins $late] 0]
        set pad_name [$pad getName]
        remove_pad $pad
        dict set chains $late [lrange $chain 1 end]
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        $net setDoNotTouch 0
        set dbu [$block getDbUnitsPerMicron]
        set box [[$late findITerm sclk] getBBox]
        set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
          -location [list [expr {double([$box xCenter]) / $dbu - 2}] [expr {double([$box yCenter]) / $dbu}]] \
          -buffer_name sclk_trim -net_name sclk_trim_net]
        $net setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
        $inst setDoNotTouch 1
        set cell_delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_min_rise] - [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
        set slew [get_property [get_pins [$inst getName]/Y] slew_min_rise]
        set next [expr {[dict get $fast_arrivals $late] - $fast_delay + $cell_delay + [fast_insertion $slew]}]
        puts [format "shift eco: %s at the fast corner %.1f ps against the lanes' mean %.1f: %s (%.1f ps) out, %s (%.1f ps) in, now %.1f ps" \
          [$late getName] $late_total $fast_mean $pad_name $fast_delay [$inst getName] $cell_delay $next]
    }
}

# A group more than 8 ps ahead of the latest takes a pad at its sclk pins.
set balance_buffers 0
set balance_rounds [expr {$design eq "pcc_lane" ? 4 : 0}]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set arrivals [group_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set moved 0
    dict for {group arrival} $arrivals {
        puts [format "shift eco: group %s at %.1f ps, latest %.1f ps" [$group getName] $arrival $latest]
        if {$latest - $arrival > 8} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [group_pins $group] \
              -buffer_name sclk_routed_delay -net_name sclk_routed_delay_net
            incr balance_buffers
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
set arrivals [group_arrivals]
set select_spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "shift eco: %d pads added and %d taken out at the groups, spread %.1f ps" $balance_buffers $balance_removed $select_spread]

repair_timing -hold -hold_margin 5

# What repair leaves takes one buffer at the endpoint a round; sclk's
# period leaves setup far from binding in this mode.
set padded 0
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} {
        break
    }
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_full_name $pin] in $protected_pins} {
            continue
        }
        # An endpoint on a kept net but off every kept path takes its
        # buffer on a branch of its own, which leaves the kept path's pins
        # on the net: the net is opened for it and kept again. On the
        # lane of dc66710's flow one such endpoint, a synchronizer's first
        # stage, missed shift-mode hold by 3.7 ps in the whole sign-off.
        set net [get_nets -quiet -of_objects $pin]
        set kept_net [expr {$net ne "" && [get_full_name $net] in $protected_nets}]
        if {$kept_net && [dict exists $path_pins [get_full_name $pin]]} {
            continue
        }
        if {$kept_net} {
            unset_dont_touch $net
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -buffer_name shift_hold_pad_$padded -net_name shift_hold_pad_net_$padded
        if {$kept_net} {
            set_dont_touch $net
        }
        incr padded
    }
}
puts "shift eco: $padded hold buffers put in by hand"

if {[llength $protected_nets]} {
    unset_dont_touch [get_nets $protected_nets]
}

# Unchanged cells are locked, so legalization moves only the new ones.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# At the top the egress outputs' hold buffers (some 1,100 for the outputs'
# 60 ps shift-mode margin) gather by the egress ports. With the lanes 40 ps
# ahead of the top's selects, packed into 12 x 10 um there, they left 65
# violations that three detailed-route calls did not clear, so the top's
# new cells keep a site free on either side.
if {$design eq "pcc"} {
    set_placement_padding -global -left 1 -right 1
}
detailed_placement
if {$design eq "pcc"} {
    set_placement_padding -global -left 0 -right 0
}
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
foreach name [lsort -unique $reroute_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "shift eco: $touched cells added, moved or resized"

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $build_dir/7_shift.drc -verbose 1

# A call that leaves violations is continued from its wires, twice at most,
# as in the top's route stage: at the top of 671c089's flow with the lanes
# 40 ps ahead, the first call stopped with 65 violations and extraction
# refused the shorts.
proc drc_count {file_name} {
    set count 0
    set report [open $file_name]
    foreach line [split [read $report] \n] {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}
for {set call 2} {$call <= 3 && [drc_count $build_dir/7_shift.drc] > 0} {incr call} {
    puts "shift eco: [drc_count $build_dir/7_shift.drc] violations left, detailed route call $call"
    detailed_route -output_drc $build_dir/7_shift.drc -verbose 1
}

set antenna_nets [check_antennas -report_file $build_dir/7_shift.antenna]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc $build_dir/7_shift.drc -verbose 1
    set antenna_nets [check_antennas -report_file $build_dir/7_shift.antenna]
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
write_stage 7_shift
extract_to $build_dir/7_shift.spef

lassign [hold_figures] hold_after missing_after
# The kept endpoints that still miss go to 7_shift.kept, with their worst
# slack over both corners, for the functional ECO that follows.
set kept_missing 0
set kept [open $build_dir/7_shift.kept w]
puts $kept "# kept endpoints that miss shift-mode hold, and their slack in ps (generated by flow/shift_eco.tcl)"
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {[get_full_name $pin] in $protected_pins || ($net ne "" && [get_full_name $net] in $protected_nets)} {
        incr kept_missing
        puts $kept [format "%s %.1f" [get_full_name $pin] [get_property $path slack]]
    }
}
close $kept
puts "shift eco: after, hold [format %.1f $hold_after] ps on $missing_after endpoints"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/7_shift.timing

set summary [open $build_dir/7_shift.summary w]
puts $summary [format "%-28s %.1f" shift_hold_before_ps $hold_before]
puts $summary [format "%-28s %d" shift_hold_missing_before $missing_before]
puts $summary [format "%-28s %.1f" shift_hold_after_ps $hold_after]
puts $summary [format "%-28s %d" shift_hold_missing_after $missing_after]
puts $summary [format "%-28s %d" shift_hold_missing_kept $kept_missing]
puts $summary [format "%-28s %d" shift_eco_cells $touched]
puts $summary [format "%-28s %d" shift_hand_buffers $padded]
puts $summary [format "%-28s %d" select_balance_buffers $balance_buffers]
puts $summary [format "%-28s %d" select_balance_removed $balance_removed]
puts $summary [format "%-28s %.1f" select_spread_ps $select_spread]
puts $summary [format "%-28s %s" antenna_nets $antenna_nets]
close $summary
