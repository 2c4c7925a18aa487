# Lane clock trees for pclk, pclk2 and rclk, and repair behind them

source flow/common.tcl
source flow/stage_reports.tcl

read_db $build_dir/4_place.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M4-M6

# clock roots under the pin
# The placer pulls the clock selects and the divider toward the scan and
# reset pins on the west edge, some 95 um from pclk's pin in the middle of
# the north edge, and both trees then start there. We move pclk's select,
# the divider with its toggle gate and run flop, and pclk2's select under
# the pin first.
set block [ord::get_db_block]
set divider [$block findInst [get_full_name [get_cells -of_objects [divider_output u_clk.divided_clock*]]]]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc drives_clock_pins {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} {
                return 1
            }
        }
    }
    return 0
}

# The divider is clocked far earlier than the registers around it, so its
# run flop, whose output reaches the divider's D through the toggle gate in
# one pclk cycle, goes with it.
set toggle [driver_of [[$divider findITerm D] getNet]]
set roots [list [driver_of [[$divider findITerm CLK] getNet]] $divider $toggle]
foreach input [$toggle getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set source [driver_of [$input getNet]]
        if {$source ne "NULL" && $source ni $roots && [string match SDFH* [[$source getMaster] getName]]} {
            lappend roots $source
        }
    }
}
foreach load [[[$divider findITerm QN] getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && $inst ni $roots && [drives_clock_pins $inst]} {
        lappend roots $inst
    }
}

# Every pclk2 register waits for the divider's clock to output delay, and
# pclk's registers are padded to match, so the divider gets the strongest
# scan flop, in SLVT.
replace_cell [$divider getName] SDFHx4_ASAP7_75t_SL

set pin_box [[$block findBTerm pclk] getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$pin_box xCenter] - 2 * $dbu}]
set y [expr {[$core yMax] - 4 * $dbu}]
foreach inst $roots {
    puts "clock root [$inst getName] ([[$inst getMaster] getName]) moved from [$inst getLocation]"
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# select controls
# The moved clock selects still take ~scan_mode and sclk from cells by the west
# edge, some 100 um away, whose slew the repairs leave alone because
# case analysis holds those nets. Each such net gets a buffer beside the
# selects, which drives the moved cells' pins on it and no other, and a weak
# inverter or buffer that drives it is upsized. Buffering the whole net
# put the buffer beside its driver: on the lane of 200e0ef's flow sclk then
# ran 180 um from the west edge to the selects behind one buffer, and
# reached pclk's select with a 193 ps slew at the fast corner. The select's
# delay then spread 58 ps between its early and its late arrival, and the
# late one made flat shift-mode timing miss hold at the probe registers
# (runs/flat_closure.rst).
set buffered {}
foreach inst $roots {
    if {[string match SDFH* [[$inst getMaster] getName]] || $inst eq $toggle} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || $net in $buffered} {
            continue
        }
        set source [driver_of $net]
        if {$source eq "NULL" || $source in $roots} {
            continue
        }
        lassign [$source getLocation] sx sy
        lassign [$inst getLocation] ix iy
        if {hypot($sx - $ix, $sy - $iy) < 30 * $dbu} {
            continue
        }
        set master [[$source getMaster] getName]
        if {[regexp {^(INV|BUF)x[12]_(ASAP7_75t_.*)$} $master -> kind suffix]} {
            replace_cell [$source getName] ${kind}x4_$suffix
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] in $roots} {
                lappend loads [get_pins "[get_full_name [get_cells [[$load getInst] getName]]]/[[$load getMTerm] getName]"]
            }
        }
        set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_SL \
          -location [list [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]] \
          -buffer_name select_control -net_name select_control_net]
        lappend buffered $net
        set placed [$block findInst [get_full_name $buffer]]
        lassign [$placed getLocation] bx by
        if {hypot($bx - $ix, $by - $iy) > 10 * $dbu} {
            error "cts: select control buffer [$placed getName] stands [format %.1f [expr {hypot($bx - $ix, $by - $iy) / $dbu}]] um from [$inst getName]"
        }
        puts "select control [$net getName] from [$source getName] ($master) buffered beside [$inst getName] for [llength $loads] pins"
    }
}

detailed_placement
estimate_parasitics -placement

set cells_before [count_instances]

# tree
# The tree is built of SLVT buffers, because pclk2's registers sit behind
# the divider and a clock gate and every pclk register is padded to them.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  {*}$::env(CTS_ARGS)

set tree_cells [expr {[count_instances] - $cells_before}]
report_cts -out_file $build_dir/5_cts.tree

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again behind the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ring tree delay
# In shift mode sclk reaches every register through the clock selects, so
# the ring registers, whose tree is half as deep, would be clocked some
# 200 ps before the pclk ones and every path between them would miss hold.
# The ring tree gets a chain of buffers at its root, after the select, until
# its mean insertion is within 10 ps of pclk's. rclk's own paths to the pclk
# family are crossings, timed without clock latency.
proc mean_latency {clock} {
    lassign [spread [sink_latencies $clock]] low high mean
    return $mean
}

# The select is found from a ring register back through the tree's buffers.
set sink [$block findInst [get_full_name [lindex [all_registers -clock rclk -edge_triggered] 0]]]
set ring_net [[$sink findITerm CLK] getNet]
set select [driver_of $ring_net]
while {$select ne "NULL" && [string match BUF* [[$select getMaster] getName]]} {
    set ring_net [[$select findITerm A] getNet]
    set select [driver_of $ring_net]
}
if {$select eq "NULL"} {
    error "cts: no clock select found behind the ring registers"
}
set ring_root [[$select findITerm Y] getNet]
set gap [expr {[mean_latency pclk] - [mean_latency rclk]}]
puts "ring tree: select [$select getName], root net [$ring_root getName], [format %.1f $gap] ps behind pclk"
set delay_buffers 0
while {$gap > 10 && $delay_buffers < 20} {
    insert_buffer -net [$ring_root getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ring_delay_$delay_buffers -net_name ring_delay_net_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
    set gap [expr {[mean_latency pclk] - [mean_latency rclk]}]
}
puts "ring tree: $delay_buffers delay buffers, [format %.1f $gap] ps from pclk"

write_clock_summary $build_dir/5_cts_tree.summary {pclk pclk2 rclk}

# repair
# The probe inputs have a zero minimum input delay, so their first registers
# take hold delay here.
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin 5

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

write_clock_summary $build_dir/5_cts.summary {pclk pclk2 rclk}
set summary [open $build_dir/5_cts.summary a]
puts $summary [format "%-28s %d" tree_cells $tree_cells]
puts $summary [format "%-28s %d" repair_cells [expr {[count_instances] - $cells_before - $tree_cells}]]
close $summary

write_stage 5_cts
