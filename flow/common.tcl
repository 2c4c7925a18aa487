# Libraries, wires and constraints shared by the layout stages of both levels

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
# With FAST_LIB_FILES set, the session times the slow and the fast corner
# together, so that repairs see hold at the fast one.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Cells that the repairs may not use: the platform's small cells with poor pin
# access, scan flops and clock gates, flops without a scan twin, and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Constraints and wire values. The clock's wires are taken on M5, where the
# tree runs, in place of the platform's estimate of 51 ohm/um.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# In shift mode the router's timer infers a clock-gating check where a
# clock select takes sclk beside a divider's output, which sclk clocks too;
# it misses by some 5 ns and would send hold padding into the divided
# clocks' roots. The sign-off's timer infers no such check, and the selects
# are static in either mode, so the shift-mode ECO drops the inferred
# checks. The shift balance keeps them: the check ends the divider's data
# path at the select, which would otherwise reach the registers' clock pins
# and stand in their arrival figures.
proc drop_inferred_gating_checks {} {
    set_disable_inferred_clock_gating [get_cells *]
}

# Extracted wires, read for every corner of the session. The kit has one set
# of extraction rules.
proc read_parasitics {file_name} {
    if {[llength [sta::corners]] > 1} {
        foreach corner [sta::corners] {
            read_spef -corner [$corner name] $file_name
        }
    } else {
        read_spef $file_name
    }
}

proc extract_to {file_name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file_name
    read_parasitics $file_name
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# The ten worst paths of each clock, with the number of cells on each.
proc write_worst_paths {file_name} {
    set worst [open $file_name w]
    puts $worst [format "%-7s %9s %6s  %s" clock slack_ps cells "start -> end"]
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
        set depth 0
        foreach point [get_property $path points] {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                incr depth
            }
        }
        puts $worst [format "%-7s %9.1f %6d  %s -> %s" [get_name [get_property $path endpoint_clock]] \
            [get_property $path slack] $depth [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $worst
}
