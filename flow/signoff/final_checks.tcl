# Constraint and layout checks of a level's final database in one mode

set mode $::env(FINAL_MODE)
set report_file $::env(FINAL_REPORT)

# A missing input stops the session before the long reads.
foreach file [list $::env(FINAL_DB) $::env(FINAL_SDC) {*}$::env(FINAL_LIBS)] {
    if {![file isfile $file]} {
        error "final checks: no file '$file'"
    }
}

foreach lib $::env(FINAL_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
if {![llength [$block getInsts]]} {
    error "final checks: $::env(FINAL_DB) holds no instances"
}

# constraints
# Whatever the timer prints while it reads the SDC goes to the report, where
# a name that matches nothing shows as "not found".
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(FINAL_SDC)}
set_propagated_clock [all_clocks]
with_output_to_variable timer_checks {check_setup -verbose}

# ports without delays
# The scan and reset ports are bounded by set_max_delay alone, so a port
# that check_setup lists without a delay fails only when no timed path
# starts or ends there.
proc ports_listed {text} {
    set ports {}
    foreach line [split $text \n] {
        if {![string match "  *" $line]} {
            continue
        }
        set port [get_ports -quiet [string trim $line]]
        if {[llength $port] != 1} {
            error "final checks: check_setup lists '[string trim $line]', which is no port"
        }
        lappend ports $port
    }
    return $ports
}

with_output_to_variable listed {check_setup -verbose -no_input_delay}
set unbounded_inputs {}
foreach port [ports_listed $listed] {
    if {![llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} {
        lappend unbounded_inputs [get_full_name $port]
    }
}
with_output_to_variable listed {check_setup -verbose -no_output_delay}
set unbounded_outputs {}
foreach port [ports_listed $listed] {
    if {![llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]} {
        lappend unbounded_outputs [get_full_name $port]
    }
}

# endpoints without a bound
# check_setup counts an endpoint as unconstrained when no clocked path
# reaches it, even where set_max_delay bounds the path from an asynchronous
# port. We keep only the endpoints where no path with a finite required time
# ends, and list the others with one bounded path each, so that the report
# shows what excused them. The search takes unconstrained paths too, so that
# the required time alone decides.
with_output_to_variable listed {check_setup -verbose -unconstrained_endpoints}
set unbounded_endpoints {}
set bounded_endpoints {}
foreach line [split $listed \n] {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] != 1} {
        error "final checks: check_setup lists '$name', which is no pin or port"
    }
    set bound {}
    foreach end [find_timing_paths -to $endpoint -path_delay max -unconstrained \
                     -group_path_count 1 -endpoint_path_count 1] {
        # The timer gives an infinite required time as 1e30 seconds.
        set required [$end data_required_time]
        if {abs($required) < 1e20} {
            set start [get_full_name [get_property $end startpoint]]
            set required [format %.2f [sta::time_sta_ui $required]]
            set bound "from $start required $required slack [format %.2f [get_property $end slack]]"
        }
    }
    if {$bound eq ""} {
        lappend unbounded_endpoints $name
    } else {
        lappend bounded_endpoints "$name $bound"
    }
}

# macros
# Lanes stand in R0. The SRAMs of a row pair off from the west, the west
# one of each pair in R180 or MY and the east one its mirror, so that their
# pins face a shared channel.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set illegal_macros {}
set sram_rows [dict create]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal_macros "$name not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal_macros "$name outside the core"
    }
    switch $master {
        pcc_lane {
            if {[$inst getOrient] ne "R0"} {
                lappend illegal_macros "$name in [$inst getOrient], not R0"
            }
        }
        fakeregfile_128x64 {
            dict lappend sram_rows [$box yMin] [list [$box xMin] $inst]
        }
        default {
            lappend illegal_macros "$name: no orientation rule for $master"
        }
    }
}

dict for {y row} $sram_rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index 2} {
        set west [lindex $row $index 1]
        if {$index + 1 == [llength $row]} {
            lappend illegal_macros "[$west getName] has no partner in its row"
            continue
        }
        set east [lindex $row $index+1 1]
        set pair [list [$west getOrient] [$east getOrient]]
        if {$pair ni {{R180 MX} {MY R0}}} {
            lappend illegal_macros "[$west getName] and [$east getName] do not face each other ($pair)"
        }
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal_macros "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

# supplies
# Every supply net needs a pin and the grid's wires, and every power or
# ground pin of an instance a supply net of its own kind.
set unconnected_supplies {}
set supply_kinds {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} {
        continue
    }
    lappend supply_kinds $kind
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
        lappend unconnected_supplies "[$net getName] has no pin"
    }
    if {![llength [$net getSWires]]} {
        lappend unconnected_supplies "[$net getName] has no grid wires"
    }
}
foreach kind {POWER GROUND} {
    if {$kind ni $supply_kinds} {
        lappend unconnected_supplies "no $kind net"
    }
}

set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected_supplies "[$inst getName]/[[$iterm getMTerm] getName] has no net"
        } elseif {[$net getSigType] ne $kind} {
            lappend unconnected_supplies "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}

# signal nets
set unrouted_nets {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
        lappend unrouted_nets [$net getName]
    }
}

# report
# Each section gives its count and then its lines, indented, so that a
# report cut short shows.
proc lines_of {text} {
    lmap line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        string trimright $line
    }
}

proc write_section {channel name lines} {
    puts $channel "begin $name [llength $lines]"
    foreach line $lines {
        puts $channel "  $line"
    }
    puts $channel "end $name"
}

set report [open $report_file w]
puts $report "level [$block getName]"
puts $report "mode $mode"
puts $report "database $::env(FINAL_DB)"
puts $report "constraints $::env(FINAL_SDC)"
puts $report "macros [llength $macros]"
puts $report "supply_pins $supply_pins"
puts $report "signal_nets $signal_nets"
write_section $report sdc_messages [lines_of $sdc_messages]
write_section $report timer_checks [lines_of $timer_checks]
write_section $report unbounded_inputs $unbounded_inputs
write_section $report unbounded_outputs $unbounded_outputs
write_section $report unbounded_endpoints $unbounded_endpoints
write_section $report bounded_endpoints $bounded_endpoints
write_section $report illegal_macros $illegal_macros
write_section $report unconnected_supplies $unconnected_supplies
write_section $report unrouted_nets $unrouted_nets
puts $report "end"
close $report
