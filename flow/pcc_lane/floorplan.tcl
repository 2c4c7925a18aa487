# Lane floorplan: scan flops, outline, rows, tracks, taps and pins

source flow/common.tcl

read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every flip-flop becomes the scan flop of the same size and threshold. The
# two differ in pin count, which swapMaster refuses, so each flop is made anew
# under its own name with its nets. The scan inputs stay open until the chains
# are stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "floorplan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "floorplan: no scan flop for [$inst getName] ($master)"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "floorplan: [$inst getName] is a $master, which has no scan twin"
    }
}
puts "floorplan: $swapped flip-flops swapped for scan flops"

# pins, in their order along each edge
set pin_file $flow_dir/pins.txt
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 0
}

proc expand_pins {word} {
    global ports
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
        return $names
    }
    if {[regexp {^(\w+)\[\*\]$} $word -> bus]} {
        set bits {}
        foreach name [dict keys $ports] {
            if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
                lappend bits $bit
            }
        }
        set names {}
        foreach bit [lsort -integer $bits] {
            lappend names "$bus\[$bit\]"
        }
        return $names
    }
    return [list $word]
}

set edge_pins [dict create north {} south {} west {} east {}]
set pin_layers [dict create]
set file [open $pin_file]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge layers
    if {![dict exists $edge_pins $edge] || [llength $words] < 3} {
        error "$pin_file:$line_number: expected an edge, layers and pins"
    }
    foreach word [lrange $words 2 end] {
        set names [expand_pins $word]
        if {$names eq {}} {
            error "$pin_file:$line_number: $word names no port"
        }
        foreach name $names {
            if {![dict exists $ports $name]} {
                error "$pin_file:$line_number: $name is no port of $design"
            }
            if {[dict get $ports $name]} {
                error "$pin_file:$line_number: $name is placed twice"
            }
            dict set ports $name 1
            dict lappend edge_pins $edge $name
            dict set pin_layers $name [split $layers ,]
        }
    }
}
close $file
dict for {name placed} $ports {
    if {!$placed} {
        error "$pin_file: port $name has no place"
    }
}

# outline
# The lane's shape follows from the top's 2.5:1 die. Four lanes stand in a
# row, and the top adds about 57 um of width beside them (its margins, three
# plain channels and the east one of about 5.8 um each, and the 31 um spine)
# and about 66 um of height (its margins, the 59 um band that its wire count
# needs, and the 5.4 um north strip). A lane die of w x h thus gives a top
# die of (4w + 57) x (h + 66), and 2.5:1 asks for w = 0.625 h + 27.3. With
# the lane's own margins of 1.08 um, its core width is 0.625 times the core
# height plus 26.4 um, and the core holds the cells, scan flops included, at
# 60%. For 14,172 um2 of cells that solves to a core of 135.4 x 174.4 um and
# a top die of 607 x 243 um. The width also gives every north pin two tracks'
# room: pins alternate between two layers, so each layer holds a pin every
# 0.216 um (six M3 tracks), which 1,059 pins fill at 114.5 um.
# The top's band has since been sized for 800 nets (54.2 um), and with this
# lane the top die is 606.96 x 238.41 um, 2.55:1. A lane reshaped by the
# equation for that band (135.97 x 178.74 um) gives 2.50:1 but a die no
# smaller (601.88 x 240.57 um), and its routed cells packed 70.4%, over the
# utilization check's band (run record Top outline: attempts at a lower
# band, attempt 6), so the lane keeps the shape of the 59 um band.
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set layer_pitch 0.216
set utilization 0.60
set top_aspect 2.5
set top_extra_width 57.0
set top_extra_height 66.4

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]
set slope [expr {$top_aspect / 4}]
set offset [expr {($top_aspect * (2 * $core_margin + $top_extra_height) - $top_extra_width) / 4 - 2 * $core_margin}]
set height [expr {(sqrt($offset * $offset + 4 * $slope * $core_area) - $offset) / (2 * $slope)}]
set rows [expr {int(round($height / $row_height))}]
set core_height [expr {$rows * $row_height}]

set north_count [llength [dict get $edge_pins north]]
set pin_sites [expr {int(ceil((ceil($north_count / 2.0) * $layer_pitch - 2 * $core_margin) / $site_width))}]
set sites [expr {max(int(ceil($core_area / $core_height / $site_width)), $pin_sites)}]
set core_width [expr {$sites * $site_width}]

set lane_width [expr {$core_width + 2 * $core_margin}]
set lane_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, %d north pins, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
    $cell_area $north_count $core_width $core_height $rows $sites \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts [format "floorplan: lane %.3f x %.3f um, top die near %.0f x %.0f um (%.2f:1)" \
    $lane_width $lane_height [expr {4 * $lane_width + $top_extra_width}] [expr {$lane_height + $top_extra_height}] \
    [expr {(4 * $lane_width + $top_extra_width) / ($lane_height + $top_extra_height)}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Taps every 25 um keep each cell well within the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pin places
# Pins are spread evenly along the core's span of each edge, in file order:
# west to east on the north and south edges, south to north on the west and
# east edges. Each pin takes the next layer of its line in turn.
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
dict for {edge names} $edge_pins {
    set count [llength $names]
    if {$count == 0} {
        continue
    }
    if {$edge in {north south}} {
        set start [expr {$die_left + $core_margin}]
        set span [expr {$die_right - $die_left - 2 * $core_margin}]
    } else {
        set start [expr {$die_bottom + $core_margin}]
        set span [expr {$die_top - $die_bottom - 2 * $core_margin}]
    }
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $span / $count}]
        set layers [dict get $pin_layers $name]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $die_top] }
            south { set location [list $along $die_bottom] }
            west { set location [list $die_left $along] }
            east { set location [list $die_right $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

write_stage 2_floorplan
