# Scan clock balanced over a level's clock selects, in shift mode

source flow/common.tcl
source flow/stage_reports.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/shift_selects.tcl

set selects [dict keys [mean_by_select]]
set select_pins [dict create]
foreach select $selects {
    dict set select_pins $select [sclk_pins $select]
}

# balance
# Each select's registers are brought to within 10 ps of the latest
# select's mean by SLVT buffers in front of its sclk pins, the cells the
# trees are made of, so the balance holds at the fast corner too. sclk
# enters each select on two pins, which one buffer drives together, so the
# delay keeps the clock's duty cycle.
estimate_parasitics -placement
set means [mean_by_select]
set target [tcl::mathfunc::max {*}[dict values $means]]
set added 0
dict for {select mean} $means {
    puts "shift balance: [$select getName] at [format %.1f $mean] ps, target [format %.1f $target] ps"
}
foreach select $selects {
    set count 0
    while {$target - [dict get $means $select] > 10 && $count < 30} {
        lassign [$select getLocation] sx sy
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [dict get $select_pins $select] \
          -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
          -buffer_name sclk_delay_$added -net_name sclk_delay_net_$added
        incr count
        incr added
        estimate_parasitics -placement
        set means [mean_by_select]
    }
}
dict for {select mean} $means {
    puts "shift balance: [$select getName] now [format %.1f $mean] ps"
}

# The new buffers take their rows.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set spread_ps [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
set summary [open $build_dir/5_shift.summary w]
puts $summary [format "%-28s %d" sclk_delay_buffers $added]
puts $summary [format "%-28s %.1f" sclk_select_spread_ps $spread_ps]
close $summary

write_stage 5_cts
