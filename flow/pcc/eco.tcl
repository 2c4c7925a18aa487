# Top ECO on the routed database, after the shift-mode one: the last
# functional setup and hold misses

source flow/common.tcl
source flow/stage_reports.tcl
source $flow_dir/tree_reports.tcl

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

# Tap cells stay where the floorplan put them. The shift-mode ECO before
# this one hands them back unlocked, and this session's repairs moved some
# in the spine (the top's second whole sign-off: 29 n-wells with no tap).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        $inst setPlacementStatus LOCKED
    }
}

# surplus hold buffers
# The stages before this one repaired hold with the port budgets' reference
# register chosen before the wires were read, and left some probe inputs
# with more hold buffers than they need: on the flow of this commit one
# probe input to a lane kept 31 ps of hold at the fast corner and missed
# setup by 8.5 ps behind seven of them. On a setup miss, a hold buffer of
# the path goes while the endpoint keeps 20 ps of hold, about one and a half
# buffers at the fast corner, and the net that is left loses its wires.
set block [ord::get_db_block]
set surplus 0
set surplus_nets {}
for {set round 0} {$round < 4} {incr round} {
    set removed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 3] {
        set endpoint [get_property $path endpoint]
        set hold_paths [find_timing_paths -path_delay min -to $endpoint]
        if {![llength $hold_paths] || [get_property [lindex $hold_paths 0] slack] < 20} {
            continue
        }
        set buffer ""
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match hold* [get_full_name $cell]]
                && [string match BUF* [get_property $cell ref_name]]} {
                set buffer [get_full_name $cell]
            }
        }
        if {$buffer eq ""} {
            continue
        }
        set inst [$block findInst $buffer]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
        remove_buffers $buffer
        lappend surplus_nets {*}$nets
        incr surplus
        incr removed
    }
    if {!$removed} {
        break
    }
}
puts "eco: $surplus surplus hold buffers removed"

# pclk outputs to the array
# stall and egress_phase count, at the chip, from the mean pclk arrival over
# both levels, which the lanes' registers set, so flat timing over both
# levels' layouts leaves far less clock path in common with their reference
# than the top's own timing does. On c4f9f66's layouts that cost
# egress_phase 77 ps of setup at the slow corner (+51.0 ps in the top's
# whole sign-off, -26.1 ps flat) and 57 ps of hold at the fast corner (+87.4
# and +30.3 ps): the path had kept three hold buffers from the global route's
# repair. The two registers become SLVT, some 25 ps faster from clock to
# output at the slow corner, and a hold buffer on either path goes while the
# port has 65 ps of hold at the fast corner here, which leaves it some 50.
# Some of these buffers come from the shift-mode ECO, which this session
# doesn't time: with a floor of 55 ps all four on egress_phase's path went,
# and flat timing missed its shift-mode hold by 4.4 ps; with 60 ps, on a
# trial of the flow with the lanes' shift-mode views, it missed by 0.7 ps.
set array_outputs 0
foreach port {stall egress_phase} {
    set path [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
    set register [get_cells -of_objects [get_property [lindex [get_property $path points] 0] pin]]
    set inst [$block findInst [get_full_name $register]]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
        continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast_master
    replace_cell [get_full_name $register] $fast_master
    incr array_outputs
    puts "eco: $port from [get_full_name $register], $master to $fast_master"
}
foreach port {stall egress_phase} {
    for {set round 0} {$round < 4} {incr round} {
        set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port] -corner fast] 0] slack]
        set buffer ""
        foreach point [get_property [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0] points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
                set buffer [get_full_name $cell]
            }
        }
        if {$buffer eq "" || $hold < 65} {
            break
        }
        set inst [$block findInst $buffer]
        set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
        remove_buffers $buffer
        lappend surplus_nets {*}$nets
        incr array_outputs
        puts [format "eco: %s keeps %.1f ps of hold, %s taken out" $port $hold $buffer]
    }
}

# Flat timing takes some 90 ps of these ports' own setup at the slow
# corner (runs/flat_closure.rst): on a trial of this flow stall's path kept
# two BUFx2 from the repairs, one of them RVT and 64.7 ps long, and missed
# by 29.4 ps flat. Each buffer on their setup paths that is weaker than an
# SLVT BUFx4, other than a hold buffer, becomes one while the port keeps
# 60 ps of hold at the fast corner here.
foreach port {stall egress_phase} {
    foreach point [get_property [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0] points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [string match hold* [get_full_name $cell]]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^BUFx(2|3)_ASAP7_75t_[A-Z]+$} $master] || [get_property [get_property $point pin] direction] ne "output"} {
            continue
        }
        replace_cell [get_full_name $cell] BUFx4_ASAP7_75t_SL
        set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port] -corner fast] 0] slack]
        if {$hold < 60} {
            replace_cell [get_full_name $cell] $master
            puts [format "eco: %s keeps %s, hold would be %.1f ps" $port [get_full_name $cell] $hold]
            continue
        }
        incr array_outputs
        puts [format "eco: %s, %s from %s to BUFx4_ASAP7_75t_SL, hold %.1f ps" $port [get_full_name $cell] $master $hold]
    }
}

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

# Where a hold path meets a setup-critical one in a gate, repair can't pad
# the endpoint (a register that takes the dividers' state and the reset
# pipeline in one AND). A buffer goes instead before the last gate input on
# the hold path whose own setup keeps 60 ps, one a round.
set merged 0
for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} {
        break
    }
    foreach path $paths {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                lappend pins $pin
            }
        }
        foreach pin [lreverse [lrange $pins 0 end-1]] {
            set setup_paths [find_timing_paths -path_delay max -through $pin]
            if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] < 60} {
                continue
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
              -buffer_name eco_merge_pad_$merged -net_name eco_merge_pad_net_$merged
            incr merged
            break
        }
    }
}
puts "eco: $merged buffers before merging gates"

# kept shift-mode hold misses
# The shift-mode ECO keeps the functional mode's critical paths from its
# buffers and lists the kept endpoints that still miss shift-mode hold in
# 7_shift.kept. The hold buffers that earlier repairs left on such a path
# are mostly RVT, whose delay at the slow corner is about 1.9 times that at
# the fast one, against 1.65 for SLVT (the cells' Liberty at 10 ps of slew
# and a small load). Each of them becomes SLVT, which gives back more setup
# at the slow corner than it takes hold at the fast one, and SLVT buffers
# then go at the end of the chain until the path has gained its miss and
# 5 ps at the fast corner, while its functional setup keeps 5 ps. This
# session times the functional mode only, so the gain is read on the same
# data path against pclk: the clocks differ between the modes, the data
# path's delay does not. On 9d675ff's flow the one such path ran from
# probe_valid to u_stamp.accepted, behind four hold buffers, three of them
# BUFx4 RVT: 19.2 ps of setup at the slow corner and -4.8 ps of shift-mode
# hold at the fast one in the whole sign-off, 8.4 and -13.2 ps here, where
# both corners share one port reference register. A trial of this section
# on that flow's routed database made the four buffers SLVT and added three
# (a fourth took setup to -9.6 ps here): +13.0 ps of hold and -1.1 ps of
# setup, timed one corner and mode at a time on the flow's extraction.
proc kept_path_slacks {through endpoint} {
    set hold_paths [find_timing_paths -path_delay min -corner fast -through $through -to $endpoint]
    set setup_paths [find_timing_paths -path_delay max -corner slow -through $through -to $endpoint]
    set worst_setup [find_timing_paths -path_delay max -to $endpoint]
    if {![llength $hold_paths] || ![llength $setup_paths] || ![llength $worst_setup]} {
        error "eco: no paths through [get_full_name $through] to [get_full_name $endpoint]"
    }
    list [get_property [lindex $hold_paths 0] slack] \
        [expr {min([get_property [lindex $setup_paths 0] slack], [get_property [lindex $worst_setup 0] slack])}]
}
set kept_swaps 0
set kept_buffers 0
set kept_trims 0
set kept_file [open $build_dir/7_shift.kept]
foreach line [split [read $kept_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name miss
    set endpoint [get_pins $name]
    set points [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] points]
    set chain {}
    set load ""
    foreach point $points {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
            if {[get_full_name $cell] ni $chain} {
                lappend chain [get_full_name $cell]
            }
            set load ""
        } elseif {[llength $chain] && $load eq "" && [get_property $pin direction] eq "input"} {
            set load $pin
        }
    }
    if {![llength $chain] || $load eq ""} {
        puts "eco: kept endpoint $name misses shift-mode hold by $miss ps with no hold buffers on its path"
        continue
    }
    # A load kept from edits, such as a port's buffer, takes no buffer in
    # front of it, and the pads go at the endpoint: on a trial of the flow
    # with the lanes 18 ps ahead of the top's selects, the last hold buffer
    # on probe_valid's path stood before its port buffer, and the router
    # refused the insertion, which stopped the stage.
    set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    if {$load_inst ne "NULL" && [$load_inst isDoNotTouch]} {
        puts "eco: kept $name, [get_full_name $load] is kept from edits, pads go at the endpoint"
        set load $endpoint
    }
    set through [get_pins [lindex $chain end]/Y]
    lassign [kept_path_slacks $through $endpoint] hold_start setup_start
    set target [expr {$hold_start - $miss + 5}]
    foreach cell $chain {
        set master [get_property [get_cells $cell] ref_name]
        if {![string match *_ASAP7_75t_SL $master]} {
            regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast_master
            replace_cell $cell $fast_master
            incr kept_swaps
        }
    }
    lassign [kept_path_slacks $through $endpoint] hold setup
    set pads {}
    for {set round 0} {$round < 8 && $hold < $target} {incr round} {
        set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $load \
          -buffer_name kept_hold_pad_$kept_buffers -net_name kept_hold_pad_net_$kept_buffers]
        set buffer [$inst getName]
        lassign [kept_path_slacks $through $endpoint] next_hold next_setup
        puts [format "eco: kept %s, with %s: hold %.1f ps, setup %.1f ps" $name $buffer $next_hold $next_setup]
        if {$next_setup < 5} {
            remove_buffers $buffer
            break
        }
        set hold $next_hold
        set setup $next_setup
        incr kept_buffers
        lappend pads $buffer
    }
    # A whole SLVT buffer adds some 8 ps at the fast corner and 18 ps at
    # the slow one. Where the next one would take setup under 5 ps, the
    # path's SLVT hold buffers become LVT one at a time, each some 2 ps
    # slower at the fast corner, until the target or the setup floor.
    if {$hold < $target} {
        foreach cell [lreverse [concat $chain $pads]] {
            if {$hold >= $target} {
                break
            }
            set master [get_property [get_cells $cell] ref_name]
            regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L slow_master
            if {$slow_master eq $master} {
                continue
            }
            replace_cell $cell $slow_master
            lassign [kept_path_slacks $through $endpoint] next_hold next_setup
            puts [format "eco: kept %s, %s made LVT: hold %.1f ps, setup %.1f ps" $name $cell $next_hold $next_setup]
            if {$next_setup < 5} {
                replace_cell $cell $master
                break
            }
            set hold $next_hold
            set setup $next_setup
            incr kept_trims
        }
    }
    lassign [kept_path_slacks $through $endpoint] hold setup
    puts [format "eco: kept %s, %d hold buffers made SLVT, functional hold at the fast corner %.1f to %.1f ps (target %.1f), setup %.1f to %.1f ps" \
        $name [llength $chain] $hold_start $hold $target $setup_start $setup]
}
close $kept_file
puts "eco: $kept_swaps kept-path hold buffers made SLVT, $kept_buffers SLVT buffers added, $kept_trims made LVT again"

# Ports wired straight to a lane's pin take a buffer of their own: the
# sign-off counts the lane's pin as logic (scan_in[8], which meets lane 0's
# scan_in[0] next to the pin, in its second whole run), and the placement's
# port buffers leave hardened blocks alone.
set block_port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {pclk rclk sclk}} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    set on_blocks 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set on_blocks 0
        }
    }
    if {!$on_blocks} {
        continue
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name block_port_buffer_$block_port_buffers -net_name block_port_net_$block_port_buffers]
    set_dont_touch $buffer
    puts "eco: port buffer at [$bterm getName]"
    incr block_port_buffers
}
puts "eco: $block_port_buffers ports buffered ahead of the lanes"

# slew on the nets that case analysis holds
# The constraints hold scan_en and scan_mode by case analysis in each mode,
# and the timer then gives their nets no slew, so no repair sees them; the
# sign-off's electrical check judges every net's slew at the slow corner
# all the same. On the flow of 4fa2e5d one repair buffer of the scan enable
# (a BUFx2 at the SE pins of lane 1's column-4 registers, 43 pins) gave
# them 359 ps in the whole sign-off against the cells' 320 ps, and this
# session, with the case analysis lifted, read 367 ps there. Here the case
# analysis is lifted, and each buffer or inverter in those ports' fan-out
# whose loads see more than 90% of the limit takes the next stronger cell
# of its kind, for up to four rounds; then the case analysis is set again.
proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc upsize_case_drivers {ports value limit} {
    unset_case_analysis [get_ports $ports]
    set resized 0
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach cell [get_cells -quiet [get_fanout -from [get_ports $ports] -only_cells]] {
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind size vt]} {
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set worst 0.0
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set slew [pin_slew $load]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
            if {$worst <= $limit} {
                continue
            }
            set stronger ""
            foreach candidate {2 3 4 5 6f 8 10 12 12f 16f} {
                regexp {^\d+} $candidate candidate_size
                set name ${kind}x${candidate}_ASAP7_75t_$vt
                if {$candidate_size > $size && [get_lib_cells -quiet */$name] ne ""} {
                    set stronger $name
                    break
                }
            }
            if {$stronger eq ""} {
                error "eco: [get_full_name $cell] ($master) sees $worst ps and has no stronger cell"
            }
            replace_cell [get_full_name $cell] $stronger
            puts [format "eco: %s from %s to %s, loads at %.1f ps" [get_full_name $cell] $master $stronger $worst]
            incr resized
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    set_case_analysis $value [get_ports $ports]
    return $resized
}

# 90% of the cells' Liberty limit at the slow corner, 320 ps
set case_net_resized [upsize_case_drivers {scan_en scan_mode} 0 288]
puts "eco: $case_net_resized drivers of nets under case analysis resized"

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
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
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
foreach name [lsort -unique $surplus_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $touched cells added, moved or resized"

# route
set_routing_layers -signal M2-M7 -clock M4-M7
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

write_clock_summary $build_dir/8_eco.summary {pclk pclk2 pclk4 rclk}
write_pin_summary $build_dir/8_eco.summary
set summary [open $build_dir/8_eco.summary a]
puts $summary [format "%-28s %d" drc_violations $violations]
puts $summary [format "%-28s %s" antenna_nets $antenna_nets]
puts $summary [format "%-28s %d" eco_cells $touched]
puts $summary [format "%-28s %d" merge_buffers $merged]
puts $summary [format "%-28s %d" surplus_hold_buffers $surplus]
puts $summary [format "%-28s %d" array_output_edits $array_outputs]
puts $summary [format "%-28s %d" block_port_buffers $block_port_buffers]
puts $summary [format "%-28s %d" case_net_resized $case_net_resized]
puts $summary [format "%-28s %d" kept_path_swaps $kept_swaps]
puts $summary [format "%-28s %d" kept_path_buffers $kept_buffers]
puts $summary [format "%-28s %d" kept_path_trims $kept_trims]
puts $summary [format "%-28s %.1f" setup_before_ps $setup_before]
puts $summary [format "%-28s %.1f" hold_before_ps $hold_before]
close $summary
