# The top's scan clock distribution, balanced in shift mode to the lanes
#
# sclk enters on the west edge, in the band, and reaches the four lanes'
# sclk pins and the top's clock selects. Left as one net, the router's timer
# buffered it later as a daisy chain: the lanes took sclk from 1 to 19
# buffers deep, and the ring's select some 200 ps ahead of the pclk
# family's, which is what the top's shift-mode hold misses came from. This
# session builds the distribution once, in the shift mode: a buffer at the
# port, a trunk of buffers east along the band, and one buffer beside each
# lane's pin and beside each select, fed from the trunk buffer west of it.
# Each lane's registers (the arrival at its pin plus the latest register of
# the lane's shift-mode view) and each select's registers (their mean) are
# then padded to the latest of them, the lanes to 34 ps ahead of it, and
# the whole distribution is kept from later repairs, which would buffer it
# again.

source flow/common.tcl
source flow/stage_reports.tcl
source $flow_dir/tree_reports.tcl

set lane_shift_view $::env(LANE_SHIFT_VIEW)
if {![file exists $lane_shift_view]} {
    error "shift tree: no lane shift-mode view $lane_shift_view"
}

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/shift_selects.tcl

proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# The latest lane register: the arrival at the lane's pin and the view's
# latest register at the pin's slew.
proc lane_register_arrival {iterm} {
    set pin [sta_pin $iterm]
    set view [lane_view_insertion sclk [get_property $pin slew_max_rise] $::lane_shift_view]
    expr {[get_property $pin arrival_max_rise] + [lindex $view 1]}
}

proc add_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# sinks
set sclk_net [[$block findBTerm sclk] getNet]
set lane_iterms {}
set select_iterms {}
foreach iterm [$sclk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "pcc_lane"} {
        lappend lane_iterms $iterm
    } elseif {[$iterm isInputSignal]} {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            error "shift tree: sclk already buffered at [$inst getName]"
        }
        lappend select_iterms $iterm
    }
}
if {[llength $lane_iterms] != 4 || ![llength $select_iterms]} {
    error "shift tree: sclk reaches [llength $lane_iterms] lanes and [llength $select_iterms] select pins"
}
set selects [lsort -unique [lmap iterm $select_iterms {$iterm getInst}]]

# trunk
# The port's buffer stands at the pin; trunk buffers follow every 50 um
# along the band, as far as the easternmost sink. The balance below is made
# at the slow corner, and a path whose delay lies in its wires keeps less
# of it at the fast corner than one whose delay lies in buffers. With
# trunk buffers and repeaters every 100 and 80 um, on the flow of ee66abf,
# lane 2's registers, fed through the longest wires, took sclk 17 ps before
# lane 0's at the slow corner and 11 ps after them at the fast one (flat
# timing of the routed levels), and lane 2's probe inputs, which keep 6 ps
# of functional setup, missed shift-mode hold by 7.8 ps there. Short steps
# leave every path's delay in its buffers.
set port_box [[$block findBTerm sclk] getBBox]
set trunk_y [expr {double([$port_box yCenter]) / $dbu}]
set east 0
foreach iterm [concat $lane_iterms $select_iterms] {
    set east [expr {max($east, [[$iterm getBBox] xCenter])}]
}
set east [expr {double($east) / $dbu}]
# The placement stage kept the net from repairs until now.
$sclk_net setDoNotTouch 0
foreach iterm [concat $lane_iterms $select_iterms] {
    $iterm disconnect
}
set trunk_step 50
set trunk {}
set x [expr {double([$port_box xMax]) / $dbu + 2}]
set input $sclk_net
set index 0
while {1} {
    set output [odb::dbNet_create $block sclk_trunk_net_$index]
    set buffer [add_buffer sclk_trunk_$index BUFx16f_ASAP7_75t_SL $x $trunk_y $input $output]
    lappend trunk [list $x $output]
    set input $output
    incr index
    if {$x + $trunk_step > $east} {
        break
    }
    set x [expr {$x + $trunk_step}]
}

# The trunk net that feeds a sink: the one driven by the trunk buffer
# nearest west of it. A sink farther than a repeater step from that buffer
# gets repeaters on the way, along the band and then north, so that no wire
# of the distribution is longer than the step: the balance is made on
# placement estimates, and long wires are where routing departs from them.
set repeater_step 50
set repeaters 0
proc feeding_net {x y} {
    set best [lindex $::trunk 0]
    foreach stage $::trunk {
        if {[lindex $stage 0] <= $x} {
            set best $stage
        }
    }
    lassign $best from net
    set distance [expr {abs($x - $from) + abs($y - $::trunk_y)}]
    set count [expr {int(ceil($distance / $::repeater_step)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$i * $distance / ($count + 1)}]
        if {$along <= abs($x - $from)} {
            set rx [expr {$from + ($x >= $from ? 1 : -1) * $along}]
            set ry $::trunk_y
        } else {
            set rx $x
            set ry [expr {$::trunk_y + ($y >= $::trunk_y ? 1 : -1) * ($along - abs($x - $from))}]
        }
        set output [odb::dbNet_create $::block sclk_branch_net_$::repeaters]
        add_buffer sclk_branch_$::repeaters BUFx12_ASAP7_75t_SL $rx $ry $net $output
        set net $output
        incr ::repeaters
    }
    return $net
}

set groups {}
set index 0
foreach iterm $lane_iterms {
    set box [$iterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu - 2}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set net [odb::dbNet_create $block sclk_lane_net_$index]
    add_buffer sclk_lane_$index BUFx4_ASAP7_75t_SL $x $y [feeding_net $x $y] $net
    $iterm connect $net
    lappend groups [list lane [[$iterm getInst] getName] $x $y]
    incr index
}
# Each select takes a buffer of its own beside it, fed from the trunk as a
# lane is. One buffer at the selects' mean, on the flow of ee66abf, stood
# 125 um east and 136 um north of the select that sits in the band under
# lane 1, and the wire to that select's padding took 124 ps at the fast
# corner, which the padding, balanced at the slow corner, did not follow:
# the sign-off's slack check failed shift-mode hold at FF by 8.1 ps on a
# register pair across that select's tree.
set index 0
foreach select $selects {
    lassign [$select getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set net [odb::dbNet_create $block sclk_select_net_$index]
    add_buffer sclk_select_$index BUFx12_ASAP7_75t_SL $x $y [feeding_net $x $y] $net
    foreach iterm $select_iterms {
        if {[$iterm getInst] eq $select} {
            $iterm connect $net
        }
    }
    incr index
}
detailed_placement
estimate_parasitics -placement

# balance
proc group_arrivals {} {
    set arrivals [dict create]
    dict for {select mean} [mean_by_select] {
        dict set arrivals [$select getName] $mean
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "pcc_lane"} {
            dict set arrivals [$inst getName] [lane_register_arrival [$inst findITerm sclk]]
        }
    }
    return $arrivals
}

proc group_pins {name} {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] eq "pcc_lane"} {
        return [list [sta_pin [$inst findITerm sclk]]]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match sclk_* [$net getName]]} {
            lappend pins [sta_pin $iterm]
        }
    }
    if {![llength $pins]} {
        error "shift tree: no sclk pin at $name"
    }
    return $pins
}

# A lane's padding stands beside its pin, a select's beside the select.
proc group_location {name} {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] eq "pcc_lane"} {
        set box [[$inst findITerm sclk] getBBox]
        return [list [expr {double([$box xCenter]) / $::dbu - 2}] [expr {double([$box yCenter]) / $::dbu}]]
    }
    lmap value [$inst getLocation] {expr {double($value) / $::dbu}}
}

# The lanes are balanced 34 ps ahead of the top's selects. The top's port
# budgets count from a register of its own, and the lanes' probe pins keep
# too little functional setup for the shift-mode hold buffers that a lane
# as late as the top's registers needs. On the flow of 35100ea, with the
# lanes level with the selects, 4,097 probe pins still missed shift-mode
# hold after the ECO, by up to 47 ps. At the chip the budgets count from
# the mean over both levels, which the lanes' registers set, so the top's
# registers' lag behind the lanes comes off the hold of each top register
# that an input feeds, and adds to the hold of the top's outputs. With a
# lead of 40 ps the top's registers took sclk 31 ps after the lanes' mean
# at the fast corner, and flat timing missed shift-mode hold at
# u_stamp.accepted, from probe_valid, by 18.7 ps; with 34 ps (and the
# shift-mode ECO's window to match) they took it 22 ps after, and accepted
# missed by 0.2 ps. With 31 ps they took it 15 ps after, and the egress_phase
# output, whose hold buffers the functional ECO takes off by the functional
# mode alone, missed flat shift-mode hold by 16.5 ps (run record
# Shift-mode hold ECO on the routed lane, section The lanes' lead at the
# top, release 1.6).
set lane_lead 34
set arrivals [group_arrivals]
set select_latest 0
set lane_latest 0
dict for {name arrival} $arrivals {
    if {[[[$block findInst $name] getMaster] getName] eq "pcc_lane"} {
        set lane_latest [expr {max($lane_latest, $arrival)}]
    } else {
        set select_latest [expr {max($select_latest, $arrival)}]
    }
}
set select_target [expr {max($select_latest, $lane_latest + $lane_lead)}]
set targets [dict create]
dict for {name arrival} $arrivals {
    set lane [expr {[[[$block findInst $name] getMaster] getName] eq "pcc_lane"}]
    dict set targets $name [expr {$lane ? $select_target - $lane_lead : $select_target}]
    puts [format "shift tree: %s at %.1f ps, target %.1f ps" $name $arrival [dict get $targets $name]]
}
set added 0
foreach name [dict keys $arrivals] {
    set inst [$block findInst $name]
    set target [dict get $targets $name]
    set count 0
    while {$target - [dict get $arrivals $name] > 10 && $count < 60} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [group_pins $name] \
          -location [group_location $name] \
          -buffer_name sclk_delay_$added -net_name sclk_delay_net_$added
        incr count
        incr added
        estimate_parasitics -placement
        set arrivals [group_arrivals]
    }
}
dict for {name arrival} $arrivals {
    puts [format "shift tree: %s now %.1f ps" $name $arrival]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set arrivals [group_arrivals]
set spread_ps [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]

# The distribution, from the port's net to the sinks, is kept from later
# repairs.
set nets [list $sclk_net]
set cells {}
for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend cells [$inst getName]
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
}
set_dont_touch [get_nets [lmap net $nets {$net getName}]]
set_dont_touch [get_cells $cells]
puts "shift tree: [llength $cells] buffers on [llength $nets] nets kept"

set summary [open $build_dir/5_shift.summary w]
puts $summary [format "%-28s %d" sclk_trunk_buffers [llength $trunk]]
puts $summary [format "%-28s %d" sclk_branch_buffers $repeaters]
puts $summary [format "%-28s %d" sclk_delay_buffers $added]
puts $summary [format "%-28s %.1f" sclk_group_spread_ps $spread_ps]
dict for {name arrival} $arrivals {
    puts $summary [format "%-28s %.1f" sclk_ps.[string map {\\ {}} $name] $arrival]
}
close $summary

write_stage 5_cts
