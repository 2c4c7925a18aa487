# Top floorplan: four lanes along the north edge, SRAM band along the south

source flow/common.tcl
source $flow_dir/pins.tcl

read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
set report [open $build_dir/2_floorplan.summary w]

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc note {text} {
  global report
  puts "floorplan: $text"
  puts $report $text
}

# scan flops
# Each top flop becomes the scan flop of its size and threshold, made anew
# under its own name since the two masters differ in pin count. The chains
# are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "floorplan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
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
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "floorplan: [$inst getName] is a $master_name, which has no scan twin"
  }
}
note "$swapped flip-flops swapped for scan flops"

# lanes and SRAMs
# Lane i is the one that takes probe_data[1024*i].
set lane_master [$db findMaster pcc_lane]
set sram_master [$db findMaster fakeregfile_128x64]
set lanes {}
set sram_list {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane_master} {
    set port [lindex [[[$inst findITerm "probe_data\[0\]"] getNet] getBTerms] 0]
    if {$port eq "" || ![regexp {^probe_data\[(\d+)\]$} [$port getName] -> bit]} {
      error "floorplan: lane [$inst getName] takes no probe port"
    }
    lappend lanes [list [expr {$bit / 1024}] $inst]
  } elseif {$master eq $sram_master} {
    lappend sram_list $inst
  } elseif {[string match CORE* [$master getType]]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "floorplan: expected 4 lanes, found [llength $lanes]"
}
foreach entry $lanes {
  set lane_index([[lindex $entry 1] getName]) [lindex $entry 0]
}

# SRAM column c of lane i stores fifo_data[64*c +: 64] of that lane. The
# write data come straight from the lane, so the net tells the column; where
# it does not, the instance name must hold the lane and column numbers.
set sram_pattern {(\d+)\D+(\d+)\D*$}
foreach inst $sram_list {
  set column ""
  set net [[$inst findITerm "wdata_in\[0\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $lane_master
          && [regexp {^fifo_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        set lane $lane_index([[$iterm getInst] getName])
        set column [expr {$bit / 64}]
      }
    }
  }
  if {$column eq "" && ![regexp $sram_pattern [$inst getName] -> lane column]} {
    error "floorplan: no lane and column for SRAM [$inst getName]"
  }
  if {[info exists sram($lane,$column)]} {
    error "floorplan: two SRAMs in lane $lane column $column"
  }
  set sram($lane,$column) $inst
}
if {[array size sram] != 32} {
  error "floorplan: expected 32 SRAMs, found [array size sram]"
}

set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_area [expr {32 * $sram_width * $sram_height}]
note "lane footprint [um $lane_width] x [um $lane_height] um"
note "top cells [format %.0f [expr {$cell_area / 1e6}]] um2, SRAMs [format %.0f [expr {$sram_area / 1e6}]] um2"

# Grids. Lanes go on 0.576 um in x, the common step of the M1, M3, M5 and
# M7 tracks, and on 0.192 um in y for M4 and M6, so that every lane pin
# lies on a top track. SRAMs go on the 0.048 um step of M4 in x and y.
set row_height 270
set site_width 54
set lane_grid_x 576
set lane_grid_y 192
set sram_grid 48

# Margins and keep-outs. Lanes bring their scan, reset and ring input pins
# out on the west edge and their ring outputs on the east edge, so every lane
# edge faces a plain channel or the spine: lane 0 one along the west die
# edge, lanes 0 and 1 and lanes 2 and 3 the channels of their pair, lane 3
# one along the east die edge, where its ring outputs turn south.
set margin 1080
set halo 1080
set channel 5760
set pair_gap 1152

# The spine takes the north ports between lanes 1 and 2 on every second
# M5 and M7 track, with a halo on each side.
set pin_order $flow_dir/pins.txt
set spine_ports [count_spine_ports $pin_order]
set ports_per_um [expr {1000.0 / (2 * 48) + 1000.0 / (2 * 64)}]
set spine_width [snap_up [expr {int(ceil($spine_ports / $ports_per_um * 1000)) + 2 * $halo}] $lane_grid_x]
note "spine: $spine_ports north ports need [um $spine_width] um"

# west to east
set core_lx $margin
set lane_x(0) [snap_up [expr {$core_lx + $channel}] $lane_grid_x]
set lane_x(1) [snap_up [expr {$lane_x(0) + $lane_width + $channel}] $lane_grid_x]
set lane_x(2) [snap_up [expr {$lane_x(1) + $lane_width + $spine_width}] $lane_grid_x]
set lane_x(3) [snap_up [expr {$lane_x(2) + $lane_width + $channel}] $lane_grid_x]
set core_ux [expr {$core_lx + [snap_up [expr {$lane_x(3) + $lane_width + $channel - $core_lx}] $site_width]}]
set core_width [expr {$core_ux - $core_lx}]
set channels [list [list $core_lx $lane_x(0)] \
  [list [expr {$lane_x(0) + $lane_width}] $lane_x(1)] \
  [list [expr {$lane_x(2) + $lane_width}] $lane_x(3)] \
  [list [expr {$lane_x(3) + $lane_width}] $core_ux]]
set channel_sum 0
foreach span $channels {
  incr channel_sum [expr {[lindex $span 1] - [lindex $span 0]}]
}

# Track use. Wires that pass through get 75% of M6, the router's
# adjustment, and half of M4, which the cells use locally.
set m4_per_um [expr {1000.0 / [[$tech findLayer M4] getPitch]}]
set m6_per_um [expr {1000.0 / [[$tech findLayer M6] getPitch]}]
set per_um_of_rows [expr {0.5 * $m4_per_um + 0.75 * $m6_per_um}]

# North strip. The lanes take their clock, step number and sample controls
# in the middle of their north edge, which the top reaches either along
# the north or by 230 um of M7 over a lane, where no buffer can stand. So a
# strip of rows runs above the lanes for the wires east and west, their
# buffers and the clock tree, while the probe pins cross it north to south.
# It takes the wires at the band's track use, at least 16 rows for cells,
# and the lanes' halo.
set north_nets {}
foreach entry $lanes {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match probe_data* $name] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] yMax] - [[$inst getBBox] yMin] >= $lane_height - 500} {
      lappend north_nets [$net getName]
    }
  }
}
set north_count [llength [lsort -unique $north_nets]]
set north_rows [expr {max(int(ceil(1000.0 * $north_count / $per_um_of_rows)), 16 * $row_height)}]
set north_strip [snap_up [expr {$north_rows + $halo}] $row_height]
note "north strip: $north_count nets on the lanes' north edges need [um $north_strip] um"

# Band height from utilization: top cells and SRAMs at 62% of the core less
# the lanes and the plain channels.
set target_utilization 0.62
set lane_area [expr {(4.0 * $lane_width + $channel_sum) * $lane_height}]
set needed_area [expr {($cell_area + $sram_area) / $target_utilization}]
set band_from_area [expr {int(ceil(($needed_area + $lane_area) / $core_width - $lane_height - $north_strip))}]

# Band height from the wire count. A net that crosses a lane's band from
# east to west runs on M6 over the SRAMs, which block M1 to M4, and on M4
# and M6 in the cell rows above them. The plan counts one read word and
# about 150 other nets across each cut, but the placed top crosses more:
# the placement's cut profile (band_worst_cut_nets in 4_place.summary) gave
# 837 nets on the placement of 7f44c6b, which leaves out the nets of the
# north strip. Sized for 900 nets, that band of 58.8 um left a trial global
# route 8 tracks short; sized for 800 (54.2 um), the same placement crossed
# 826 nets at its worst cut and the trial route was 10 tracks short, and
# for 750 (51.9 um) 72. The band is sized for 800. With the lanes of
# release 1.2 it routed to final views that pass the flat timing in both
# modes (run record Top outline: attempts at a lower band, attempt 7).
set read_bits [llength [get_ports egress_data*]]
set planned_crossing [expr {$read_bits + 150}]
set crossing 800
set over_srams [expr {0.75 * $m6_per_um * $sram_height / 1000.0}]
set rows_for_wires [expr {int(ceil(1000 * max(0, $crossing - $over_srams) / $per_um_of_rows))}]

# The SRAMs stand upside down, so that their read data leave at the top,
# next to the prefetch and the cell rows, and not under 25 um of SRAM where
# only M6 runs east to west. Flipped, the pins reach M4 tracks when the
# macro's bottom sits a pin's offset off the track step.
set pin_box [lindex [[lindex [[$sram_master findMTerm "rdata_out\[0\]"] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_offset 12
set flip_offset [expr {(($m4_offset + $pin_centre - $sram_height) % $sram_grid + $sram_grid) % $sram_grid}]
set sram_y [expr {[snap_up $margin $sram_grid] + $flip_offset}]
set band_from_wires [expr {$sram_y - $margin + $sram_height + $halo + $rows_for_wires + $halo}]
note "band crossing: $crossing nets ($planned_crossing in the plan)"
note "band capacity: [format %.0f $over_srams] tracks over the SRAMs, [format %.1f $per_um_of_rows] per um of cell rows"
note "band from utilization [um $band_from_area] um, from the wire count [um $band_from_wires] um"

# The taller band wins: a band that cannot carry its wires does not route
# at any utilization.
set band [expr {max($band_from_area, $band_from_wires)}]
set lane_y [snap_up [expr {$margin + $band}] $lane_grid_y]
set core_ly $margin
set lane_top [expr {$lane_y + $lane_height}]
set core_uy [expr {$core_ly + [snap_up [expr {$lane_top + $north_strip - $core_ly}] $row_height]}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

set top_area [expr {double($core_width) * ($core_uy - $core_ly) - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $top_area}]
note "die [um $die_ux] x [um $die_uy] um, core [um $core_width] x [um [expr {$core_uy - $core_ly}]] um, aspect [format %.2f [expr {double($die_ux) / $die_uy}]]"
note "band [um [expr {$lane_y - $core_ly}]] um, channels [um $channel] um, spine [um [expr {$lane_x(2) - $lane_x(1) - $lane_width}]] um"
note "starting utilization [format %.1f $utilization]% (target [expr {100 * $target_utilization}]%)"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform_dir/openRoad/make_tracks.tcl

# lanes, all in R0
foreach entry $lanes {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [um $lane_x($index)] [um $lane_y]]
  $inst setPlacementStatus FIRM
}

# SRAM pairs under their lane. The even column is also mirrored east to
# west, so that its pins face those of the odd column across a shared
# channel.
# The odd column stands a few nm off the grid, so that its pins, on its west
# edge, take the same place among the tracks as the even column's pins on
# its east edge. On the grid, the router left some 3,000 M4 spacing errors
# and shorts at the pins of every odd SRAM and none at the even ones.
set pair_pitch [expr {$lane_width / 4}]
set pin_channel [expr {$pair_pitch - 2 * $sram_width - $pair_gap}]
set clock_pin [lindex [[lindex [[$sram_master findMTerm wclk] getMPins] 0] getGeometry] 0]
set odd_shift [expr {($sram_width - [$clock_pin xMin] - [$clock_pin xMax]) % $sram_grid}]
note "SRAM pairs every [um $pair_pitch] um, pin channels [um $pin_channel] um"
for {set lane 0} {$lane < 4} {incr lane} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$lane_x($lane) + $pair * $pair_pitch + $pair_gap / 2}]
    set left [expr {($left / $sram_grid) * $sram_grid}]
    set right [expr {[snap_up [expr {$left + $sram_width + $pin_channel}] $sram_grid] + $odd_shift}]
    set even $sram($lane,[expr {2 * $pair}])
    set odd $sram($lane,[expr {2 * $pair + 1}])
    place_macro -macro_name [$even getName] -orientation R180 -exact -location [list [um $left] [um $sram_y]]
    place_macro -macro_name [$odd getName] -orientation MX -exact -location [list [um $right] [um $sram_y]]
    $even setPlacementStatus FIRM
    $odd setPlacementStatus FIRM
  }
}

# plain channels
# Their rows come out before the taps go in, and a blockage keeps the
# placer out.
proc remove_rows_in {xlo ylo xhi yhi} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $yhi || [$box yMax] <= $ylo || [$box xMin] >= $xhi || [$box xMax] <= $xlo} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($xlo - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$left + (($xhi - $left + $step - 1) / $step) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

set channel_bottom [expr {$lane_y - $halo}]
foreach span $channels {
  lassign $span xlo xhi
  remove_rows_in $xlo $channel_bottom $xhi $lane_top
  create_blockage -region [list [um $xlo] [um $channel_bottom] [um $xhi] [um $lane_top]]
}

# Rows within the halo of a lane or SRAM are cut. Taps every 20 um keep
# each cell within the kit's 30 um in the short rows of the pin channels.
tapcell -distance 20 -halo_width_x [um $halo] -halo_width_y [um $halo] \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
set spine_lo [expr {$lane_x(1) + $lane_width + $halo}]
set spine_hi [expr {$lane_x(2) - $halo}]
set band_lo [expr {$sram_y + $sram_height + $halo}]
set band_hi [expr {$lane_y - $halo}]
place_top_pins $pin_order [$lane_master getName] $spine_lo $spine_hi $band_lo $band_hi

close $report
write_stage 2_floorplan
