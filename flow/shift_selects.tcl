# Clock selects and their scan flops in shift mode, for the sessions that
# balance sclk over the selects (flow/shift_balance.tcl, flow/shift_eco.tcl
# and the top's flow/pcc/shift_tree.tcl). The caller sets ::block.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The select that feeds a register's clock, back through the tree's buffers
# and clock gates.
proc select_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set output [driver_of $net]
        if {$output eq "NULL"} {
            return NULL
        }
        set cell [$output getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return $cell
        }
    }
}

# The pins of a select that sclk drives, found back through buffers from
# the port.
proc from_sclk {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "sclk"} {
                return 1
            }
        }
        set output [driver_of $net]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$output getInst] findITerm A] getNet]
    }
}

proc sclk_pins {select} {
    set pins {}
    foreach iterm [$select getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_sclk [$iterm getNet]]} {
            lappend pins [get_pins [$select getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $pins]} {
        error "shift balance: sclk reaches no pin of [$select getName]"
    }
    return $pins
}

proc mean_by_select {} {
    set sums [dict create]
    foreach pin [all_registers -clock sclk -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set select [select_of $inst]
        dict lappend sums $select [get_property $pin arrival_max_rise]
    }
    set means [dict create]
    dict for {select values} $sums {
        dict set means $select [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    # In a lane, the select of the probe registers counts probe_lead_ps
    # later than its registers take sclk, so that the balance leaves them
    # that much ahead of the others. Their shift-mode hold counts from a
    # register at the mean, over a clock path that shares only the port's
    # buffer with theirs, and their paths keep little functional setup for
    # hold buffers. At the top no register of this name is seen.
    foreach pin [get_pins -quiet -hierarchical {probe_nets*/CLK}] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        set select [select_of $inst]
        if {[dict exists $means $select]} {
            dict set means $select [expr {[dict get $means $select] + $::probe_lead_ps}]
        }
        break
    }
    return $means
}
# Some 20 ps at the slow corner: on a trial of the flow with the select
# buffers beside the selects and no lead, the lane's own sign-off missed
# shift-mode hold at these registers by 9.6 ps (runs/flat_closure.rst).
set ::probe_lead_ps 20
