# Top clock trees for the pclk family and rclk, balanced by hand to the lanes

source flow/common.tcl
source flow/stage_reports.tcl
source $flow_dir/tree_reports.tcl

read_db $build_dir/4_place.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock roots under the pin
# The placer leaves pclk's select and the divider in the middle of the
# spine, 133 um south of the pclk pin, and every tree of the family starts
# there. They move to the north strip beside the pin, with the dividers'
# own next-state logic, and the dividers become SLVT SDFHx4 flops, as in
# the lane.
set dividers {}
foreach bit {0 1} {
    set pin [divider_output "u_clk.divider*\\\[$bit\\\]*"]
    lappend dividers [$block findInst [get_full_name [get_cells -of_objects $pin]]]
}
set pclk_select [driver_of [[[lindex $dividers 0] findITerm CLK] getNet]]
set run_flop ""
set roots [list $pclk_select {*}$dividers]
set frontier {}
foreach divider $dividers {
    lappend frontier [[$divider findITerm D] getNet]
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set inst [driver_of $net]
        if {$inst eq "NULL" || $inst in $roots} {
            continue
        }
        lappend roots $inst
        if {[[$inst getMaster] isSequential]} {
            set run_flop $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
            }
        }
    }
    set frontier $next
}
if {$run_flop eq ""} {
    error "cts: no run flop behind the dividers"
}
set selects {}
foreach divider $dividers {
    set found {}
    foreach load [[[$divider findITerm QN] getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || $inst in $roots || [output_net $inst] eq "NULL"} {
            continue
        }
        foreach sink [[output_net $inst] getITerms] {
            if {[[$sink getMTerm] getName] in {CLK wclk rclk}} {
                lappend found $inst
                break
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "cts: [llength $found] clock selects behind [$divider getName], expected 1"
    }
    lappend selects [lindex $found 0]
}
lassign $selects pclk2_select pclk4_select
lappend roots {*}$selects

foreach divider $dividers {
    replace_cell [$divider getName] SDFHx4_ASAP7_75t_SL
}
set pin_box [[$block findBTerm pclk] getBBox]
set core [$block getCoreArea]
set x [expr {[$pin_box xCenter] - 25 * $dbu}]
set y [expr {[$core yMax] - 2 * $dbu}]
foreach inst $roots {
    puts "clock root [$inst getName] ([[$inst getMaster] getName]) moved from [$inst getLocation]"
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
estimate_parasitics -placement

# SRAM trees
# The SRAMs' write and read clocks get trees of their own, clocked ahead of
# the registers. The tree builder would put them on a tree balanced to the
# registers, which clocks the write side after the lanes' launch registers
# and breaks the write hold. The pins come off here and go back below.
set early_pins [dict create wclk {} rclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        foreach name {wclk rclk} {
            dict lappend early_pins $name [$inst findITerm $name]
        }
    }
}
dict for {name iterms} $early_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

set cells_before [count_instances]

# register trees
set tree_options [list \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  {*}$::env(CTS_ARGS)]
clock_tree_synthesis {*}$tree_options

proc retime {} {
    estimate_parasitics -placement
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

set ::clock_tree_built 1
retime

# The nets of a tree are those behind its root through buffers only.
proc tree_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach load [[lindex $nets $i] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set net [output_net $inst]
                if {$net ne "NULL" && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

proc net_arrival {net} {
    set output [get_pins -of_objects [get_cells [[driver_of $net] getName]] -filter "direction == output"]
    return [get_property [lindex $output 0] arrival_max_rise]
}

proc pin_of {inst name} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc mean_arrival {pins} {
    lindex [spread [lmap pin $pins {get_property $pin arrival_max_rise}]] 2
}

# roots straight from the pin
# The builder balances pclk's select against the lanes and pads the pclk2
# divider against pclk4, some 150 ps together. Both come out: the select
# takes pclk from the port's net and both dividers take the select's output,
# so every tree of the family starts as early as it can, and the port's
# tree is built again for the four lanes alone. The family is padded back
# to the lanes below.
set pclk_port [$block findNet pclk]
set port_tree [tree_nets $pclk_port]
set left {}
set select_inputs {}
foreach iterm [$pclk_select getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $port_tree} {
        lappend left [driver_of [$iterm getNet]]
        lappend select_inputs $iterm
        $iterm disconnect
    }
}
set pclk_root [output_net $pclk_select]
foreach divider $dividers {
    lappend left [driver_of [[$divider findITerm CLK] getNet]]
    reconnect [$divider findITerm CLK] $pclk_root
}

# Buffers that drive nothing now go, and the buffers ahead of them in turn.
proc remove_idle_buffers {buffers} {
    set block [ord::get_db_block]
    set names [lmap inst $buffers {expr {$inst eq "NULL" ? [continue] : [$inst getName]}}]
    set removed 0
    while {[llength $names]} {
        set inst [$block findInst [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_net $inst]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set driver [driver_of $input]
        if {$driver ne "NULL"} {
            lappend names [$driver getName]
        }
    }
    return $removed
}
puts "cts: [remove_idle_buffers $left] buffers left idle by the roots removed"

# The lanes' tree is built of the two largest buffers only, which brought
# the lanes' pins from 180 to 169 ps and their slew from 63 to 21 ps.
clock_tree_synthesis -clk_nets [list [$pclk_port getName]] \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
foreach iterm $select_inputs {
    $iterm connect $pclk_port
}

# Each SRAM tree hangs from its select's output through a root buffer
# beside it.
set early_roots {}
foreach {name select} [list wclk $pclk2_select rclk $pclk4_select] {
    set net [odb::dbNet_create $block early_${name}_root]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] early_${name}_buffer]
    $buffer setLocation {*}[$select getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net $select]
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $early_pins $name] {
        $iterm connect $net
    }
    set early_root($name) $buffer
    lappend early_roots [$net getName]
}
detailed_placement
clock_tree_synthesis -clk_nets $early_roots {*}$tree_options
retime

# ring select
# The ring's tree is padded to the pclk family too. In shift mode sclk
# takes both trees, and every path between the ring and the pclk family
# would see the difference as skew.
set ring_select ""
foreach net [tree_nets [$block findNet rclk]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match BUF* [[$inst getMaster] getName]]
            && [[$inst getMaster] getName] ne "pcc_lane"} {
            set ring_select $inst
        }
    }
}
if {$ring_select eq ""} {
    error "cts: no clock select on the rclk tree"
}

# padding
# A chain of SLVT BUFx2 cells goes in at the root of a tree until the mean
# arrival of the pins it times is within half a cell of its target. The
# lanes' trees are SLVT, and RVT padding, which is quicker at the fast
# corner than the lanes' trees, put the top's registers 30 ps ahead of the
# lanes there and cost the probe inputs 50 ps of fast hold.
proc sram_clock_pins {name} {
    get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -filter "name == $name"
}

proc register_clock_pins {clock} {
    set roots {}
    foreach generated [all_clocks] {
        if {[get_property $generated is_generated]} {
            foreach source [get_property $generated sources] {
                lappend roots [get_full_name [get_cells -of_objects $source]]
            }
        }
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match SDFH* [get_property $cell ref_name]] && [get_full_name $cell] ni $roots} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sta_pin {iterm} {
    return "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# The loads of a root net, less those of the given instances.
proc loads_except {net others} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $others} {
            lappend loads [sta_pin $iterm]
        }
    }
    return $loads
}

set padding {}
proc pad {loads timed target location} {
    global padding
    estimate_parasitics -placement
    set arrival [mean_arrival $timed]
    set step 15
    while {$arrival + $step / 2 < $target} {
        set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $loads] \
          -location $location -buffer_name clock_pad -net_name clock_pad_net]]
        lappend padding $buffer
        set loads [list $buffer/A]
        detailed_placement
        estimate_parasitics -placement
        set next [mean_arrival $timed]
        set step [expr {$next - $arrival}]
        set arrival $next
    }
    # The last cell takes the size that comes nearest, which trims the error
    # from half a cell to a few ps.
    if {[llength $padding] && [lindex $loads 0] eq "[lindex $padding end]/A"} {
        set last [lindex $padding end]
        set best ""
        foreach size {2 3 4} {
            replace_cell $last BUFx${size}_ASAP7_75t_SL
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $timed] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $size]
            }
        }
        replace_cell $last BUFx[lindex $best 1]_ASAP7_75t_SL
        estimate_parasitics -placement
        set arrival [mean_arrival $timed]
    }
    return $arrival
}

proc microns {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [$inst getLocation] {expr {double($value) / $dbu}}
}

set lane_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == pcc_lane"] -filter "name == pclk"]

# targets
# The top's registers are clocked at or a little after the lanes' registers
# (plan, Clock trees), which are the arrival at each lane's pin plus the
# view's latest register. The targets here are set off from the lanes by
# what routing moved them in the routed run of 052171c's flow: the lanes'
# pins came 22 ps earlier than these placement estimates, the pclk
# registers 17 ps later and the pclk2 and pclk4 registers 23 ps earlier.
# With pclk 20 ps ahead of the lanes here and the divided clocks 20 ps
# behind, every family routed to some 20 ps after the lanes. On the flow of
# dc66710 the pclk registers routed 30 ps earlier than estimated here and
# 26 ps ahead of the lanes, so that the top's port budgets, which count
# from its own registers' mean, stood 26 ps ahead of the flat mean, and the
# probe inputs missed flat setup by 39 ps. pclk now starts 15 ps behind the
# lanes here and routes to some 6 ps behind them (a trial build, flat
# setup -4.2 ps at the probe inputs). The top's pclk registers, whose
# spread grows to some 40 ps, stay under the 650 ps that the specification
# allows.
# The SRAM trees lead the lanes' latest register by 40 ps, which routed to
# some 60 ps. For the write clocks that is near the middle of the window
# that the write hold allows (0 to 120 ps early). On the read side the lead
# keeps the read address clear of the SRAMs' hold, and the 218 ps from the
# read clock to the data keep the prefetch's.
set lead 40
set pclk_trail 15
set divided_trail 20
set launches {}
foreach pin $lane_pins {
    set view [lane_view_insertion pclk [get_property $pin slew_max_rise]]
    lappend launches [expr {[get_property $pin arrival_max_rise] + [lindex $view 1]}]
}
lassign [spread $launches] earliest latest target
puts [format "cts: lanes' registers at %.1f to %.1f ps" $earliest $latest]

set trees [list \
  wclk $pclk2_select [list $early_root(wclk)] [sram_clock_pins wclk] $lead \
  rclk $pclk4_select [list $early_root(rclk)] [sram_clock_pins rclk] $lead \
  pclk $pclk_select $dividers [register_clock_pins pclk] [expr {$target - $latest - $pclk_trail}] \
  pclk2 $pclk2_select [list $early_root(wclk)] [register_clock_pins pclk2] [expr {$target - $latest - $divided_trail}] \
  pclk4 $pclk4_select [list $early_root(rclk)] [register_clock_pins pclk4] [expr {$target - $latest - $divided_trail}] \
  ring $ring_select {} [register_clock_pins rclk] [expr {$target - $latest - $divided_trail}]]
# Every tree's loads are taken before any padding, since a chain ahead of
# an SRAM tree's root buffer stands on its select's output too.
set loads_of {}
foreach {name select others timed tree_lead} $trees {
    if {$name in {wclk rclk}} {
        lappend loads_of [list [sta_pin [[lindex $others 0] findITerm A]]]
    } else {
        lappend loads_of [loads_except [output_net $select] $others]
    }
}
foreach {name select others timed tree_lead} $trees loads $loads_of {
    set before [llength $padding]
    set arrival [pad $loads $timed [expr {$target - $tree_lead}] [microns $select]]
    puts [format "cts: %s padded by %d cells to %.1f ps" $name [expr {[llength $padding] - $before}] $arrival]
}

# registers beside the dividers
# The dividers are clocked at the root and the registers around them near
# the target, some 550 ps later. The run flop drives the dividers' next
# state and takes the reset pipeline from registers in the middle of the
# spine, some 130 um away, as does any other register that reads the
# dividers' state. Each is hung on the tree net nearby whose arrival is
# nearest to two thirds of the way from the dividers to the target: hung
# midway, such a register (egress_phase's, when it read the dividers)
# missed setup from the reset pipeline by 25 ps on the global route, while
# the short paths from the dividers take hold buffers. egress_phase now
# reads a copy of the count on the ordinary tree (the RTL's clock unit).
set hang_target [expr {[get_property [pin_of [lindex $dividers 0] CLK] arrival_max_rise] \
  + 0.67 * ($target - [get_property [pin_of [lindex $dividers 0] CLK] arrival_max_rise])}]
set padding_names [lmap name $padding {[$block findInst $name] getName}]
set neighbours [lsort -unique [concat [list $run_flop] [divider_readers $dividers]]]
foreach register $neighbours {
    set box [$register getBBox]
    set best ""
    foreach net [tree_nets $pclk_root] {
        if {[[driver_of $net] getName] in $padding_names} {
            continue
        }
        foreach iterm [$net getITerms] {
            set other [[$iterm getInst] getBBox]
            set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
            if {$distance > 30 * $dbu} {
                continue
            }
            set error [expr {abs([net_arrival $net] - $hang_target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net [list [expr {double([$other xCenter]) / $dbu}] [expr {double([$other yCenter]) / $dbu}]]]
            }
        }
    }
    if {$best eq ""} {
        error "cts: no tree net near [$register getName]"
    }

    # Each branch starts with a buffer beside the tap, so that its wire
    # does not slow the tap's own sinks.
    lassign $best error tap location
    set clock [$register findITerm CLK]
    set idle [driver_of [$clock getNet]]
    reconnect $clock $tap
    remove_idle_buffers [list $idle]
    lappend padding [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [pin_of $register CLK] \
      -location $location -buffer_name divider_side_clock -net_name divider_side_clock_net]]
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: %s hung at %.1f ps (target %.1f)" [$register getName] \
      [get_property [pin_of $register CLK] arrival_max_rise] $hang_target]
}

set_dont_touch [get_cells $padding]
set_dont_touch [get_cells [lmap name {wclk rclk} {$early_root($name) getName}]]
detailed_placement
retime

set tree_cells [expr {[count_instances] - $cells_before}]
write_clock_summary $build_dir/5_cts_tree.summary {pclk pclk2 pclk4 rclk}
write_pin_summary $build_dir/5_cts_tree.summary
write_db $build_dir/5_cts_tree.odb

# repair
repair_design
repair_timing -setup

# The port budgets' reference registers are chosen again before the hold
# repair, since the setup repair resizes the tree's cells.
retime
repair_timing -hold -hold_margin 0

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report $build_dir/5_cts.timing
report_clock_skew > $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
write_worst_paths $build_dir/5_cts_worst_paths.txt

write_clock_summary $build_dir/5_cts.summary {pclk pclk2 pclk4 rclk}
write_pin_summary $build_dir/5_cts.summary
set summary [open $build_dir/5_cts.summary a]
puts $summary [format "%-28s %d" tree_cells $tree_cells]
puts $summary [format "%-28s %d" repair_cells [expr {[count_instances] - $cells_before - $tree_cells}]]
close $summary

write_stage 5_cts
