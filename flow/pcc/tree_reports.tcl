# Clock arrival at the top's lane and SRAM pins, and through the lanes

# The lane's own tree from its clock pin to its registers, as its timing view
# gives it: the earliest and the latest register, in ps, at the slew that
# the pin sees, from the functional view among the libraries or from the
# view given. A view without the figure fails the read, because the top's
# balance is built on it.
proc lane_view_insertion {pin_name {slew 0} {view ""}} {
    if {$view eq ""} {
        foreach lib $::env(LIB_FILES) {
            if {[string match *pcc_lane_*.lib $lib]} {
                set view $lib
            }
        }
    }
    if {$view eq ""} {
        error "lane_view_insertion: no lane timing view among the libraries"
    }
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "lane_view_insertion: no pin $pin_name in $view"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set result {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*.\s*values\("([^"]*)"} $kind]
        if {![regexp $pattern $body -> template values]} {
            error "lane_view_insertion: $view gives no ${kind}_clock_tree_path for $pin_name"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend result [lindex $values 0]
            continue
        }
        set pattern [format {lu_table_template\(%s\)\s*.[^\x7d]*index_1\("([^"]*)"} $template]
        if {![regexp $pattern $text -> index]} {
            error "lane_view_insertion: no template $template in $view"
        }
        lappend result [interpolate [split $index ,] $values $slew]
    }
    return $result
}

proc interpolate {points values at} {
    set last [expr {[llength $points] - 1}]
    for {set i 0} {$i < $last - 1 && $at > [lindex $points [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $points $i]
    set x1 [lindex $points [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Late arrival of the rising clock edge at each instance's pin, in ps.
proc pin_arrivals {pattern pin_name} {
    set arrivals [dict create]
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {[llength $pin]} {
            dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc lane_index {name} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> index]} {
        error "lane_index: no lane number in $name"
    }
    return $index
}

# Tree figures at the lanes' and SRAMs' clock pins, one line a figure. The
# through figures add the view's latest register, at the pin's slew, to the
# arrival at the lane's pin. The write lead is how far each lane's SRAM
# write clocks come before the lane's registers, at the latest SRAM and at
# the earliest.
proc write_pin_summary {file_name} {
    set summary [open $file_name a]
    foreach clock {pclk rclk} {
        foreach {lane arrival} [pin_arrivals {g_lane*u_lane} $clock] {
            set index [lane_index $lane]
            set slew [get_property [get_pins $lane/$clock] slew_max_rise]
            set through [expr {$arrival + [lindex [lane_view_insertion $clock $slew] 1]}]
            puts $summary [format "%-28s %.1f" "lane_pin_ps.$clock.$index" $arrival]
            puts $summary [format "%-28s %.1f" "through_ps.$clock.$index" $through]
            set launch($clock,$index) $through
        }
    }
    foreach {clock pin} {pclk2 wclk pclk4 rclk} {
        set by_lane [dict create]
        foreach {sram arrival} [pin_arrivals {g_lane*u_sram*u_macro} $pin] {
            dict lappend by_lane [lane_index $sram] $arrival
        }
        foreach index [lsort [dict keys $by_lane]] {
            lassign [spread [dict get $by_lane $index]] low high
            puts $summary [format "%-28s %.1f" "sram_min_ps.$clock.$index" $low]
            puts $summary [format "%-28s %.1f" "sram_max_ps.$clock.$index" $high]
            if {$clock eq "pclk2"} {
                puts $summary [format "%-28s %.1f" "write_lead_min_ps.$index" [expr {$launch(pclk,$index) - $high}]]
                puts $summary [format "%-28s %.1f" "write_lead_max_ps.$index" [expr {$launch(pclk,$index) - $low}]]
            }
        }
    }
    foreach {name slack} [sram_hold_slacks] {
        puts $summary [format "%-28s %.1f" "sram_hold_ps.$name" $slack]
    }
    close $summary
}

# Registers that reach a register's D pin through logic alone.
proc odb_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "odb_inst: no instance $name"
    }
    return $inst
}

proc register_fanin {name} {
    set inst [odb_inst $name]
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[[$driver getMaster] isSequential]} {
                lappend found [get_full_name [get_cells [$driver getName]]]
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $found
}

# Registers whose data come from a divider's output through logic alone,
# as odb instances.
proc reader_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc divider_readers {dividers} {
    set found {}
    foreach divider $dividers {
        set nets [list [[$divider findITerm QN] getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[$net getName] in $seen} {
                continue
            }
            lappend seen [$net getName]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || $inst in $dividers} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
                        lappend found $inst
                    }
                } elseif {![string match CLK* [[$iterm getMTerm] getName]] && [reader_output $inst] ne "NULL"} {
                    set output [reader_output $inst]
                    if {[lsearch -exact [lmap sink [$output getITerms] {[$sink getMTerm] getName}] CLK] < 0
                        && [lsearch -exact [lmap sink [$output getITerms] {[$sink getMTerm] getName}] wclk] < 0} {
                        lappend nets $output
                    }
                }
            }
        }
    }
    return $found
}

# The top's variant of the stage reports' sink list: the registers beside
# the dividers are left out too, since they are hung midway between the
# dividers and the other registers on purpose and would read as 250 ps of
# skew.
proc sink_latencies {clock} {
    set dividers {}
    foreach generated [all_clocks] {
        if {[get_property $generated is_generated]} {
            foreach source [get_property $generated sources] {
                lappend dividers [odb_inst [get_full_name [get_cells -of_objects $source]]]
            }
        }
    }
    set skipped {}
    foreach divider $dividers {
        set name [get_full_name [get_cells [$divider getName]]]
        lappend skipped $name {*}[register_fanin $name]
    }
    foreach reader [divider_readers $dividers] {
        lappend skipped [get_full_name [get_cells [$reader getName]]]
    }
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]] || [get_full_name $cell] in $skipped} {
            continue
        }
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}

# Worst hold slack at the SRAMs' inputs, write and read side.
proc sram_hold_slacks {} {
    set result {}
    foreach {name pattern} {write {w*_in*} read {r*_in*}} {
        set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
          -filter "direction == input && name =~ $pattern"]
        set worst ""
        foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend result $name $worst
    }
    return $result
}
