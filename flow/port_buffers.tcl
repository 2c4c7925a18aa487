# A buffer between every switching port and the logic behind it
#
# buffer_ports buffers every port, those the budgets leave little room for
# included. This procedure buffers only the ports whose net reaches a cell
# other than a buffer, an inverter or a hardened block: an input then drives
# one new buffer, which takes all its loads, and an output net's other
# loads, and a driver that is neither buffer nor inverter, go behind one.
# The new buffers are kept from later repairs, which can remove buffers.
# Clock ports are left out, since they feed the clock selects.

proc port_buffer_cell {master} {
    return [expr {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

proc buffer_bare_ports {clock_ports buffer_cell} {
    set block [ord::get_db_block]
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net isSpecial] || $name in $clock_ports} {
            continue
        }
        set bare {}
        set driver_bare 0
        foreach iterm [$net getITerms] {
            if {[port_buffer_cell [[$iterm getInst] getMaster]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver_bare 1
            } else {
                lappend bare [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $bare] && !$driver_bare} {
            continue
        }
        set index [llength $added]
        if {[$bterm getIoType] eq "INPUT" || $driver_bare} {
            # the buffer takes every load of the net, the port too where
            # the net is an output's
            lappend added [get_full_name [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
              -buffer_name port_buffer_$index -net_name port_buffer_net_$index]]
            if {[$bterm getIoType] eq "OUTPUT"} {
                # logic that read the output's net now reads the new
                # buffer's net, and goes behind a buffer of its own
                set net [$bterm getNet]
                set moved {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        lappend moved [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    }
                }
                if {[llength $moved]} {
                    lappend added [get_full_name [insert_buffer -load_pins $moved -buffer_cell $buffer_cell \
                      -buffer_name port_reader_buffer_$index -net_name port_reader_net_$index]]
                }
            }
        } else {
            # an output whose net other logic reads: the readers go behind a
            # buffer of their own
            lappend added [get_full_name [insert_buffer -load_pins $bare -buffer_cell $buffer_cell \
              -buffer_name port_reader_buffer_$index -net_name port_reader_net_$index]]
        }
        puts "port buffers: $name"
    }
    if {[llength $added]} {
        set_dont_touch [get_cells $added]
    }
    return [llength $added]
}
