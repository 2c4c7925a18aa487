# Top pin placement from flow/pcc/pins.txt

proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "${base}\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}

proc read_pin_order {path} {
  set groups {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 4} {
      error "pins.txt: too short: $line"
    }
    lassign $words edge region layers
    lappend groups [list $edge $region [split $layers ,] [expand_ports [lrange $words 3 end]]]
  }
  close $file
  return $groups
}

# Every second track of a layer within lo..hi, across the given axis.
proc track_slots {layer axis lo hi} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  set index 0
  foreach coord $coords {
    if {$coord >= $lo && $coord <= $hi} {
      if {$index % 2 == 0} {
        lappend slots [list $coord $layer]
      }
      incr index
    }
  }
  return $slots
}

# Ports spread evenly over the merged slots of two layers.
proc spread_slots {count layers axis lo hi} {
  set slots {}
  foreach layer $layers {
    lappend slots {*}[track_slots $layer $axis $lo $hi]
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < $count} {
    error "pins: $count ports need more than the [llength $slots] slots in $lo..$hi"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
  }
  return $picked
}

# The lane pin that a top port drives, as {x layer lane_instance}.
proc lane_pin_of_port {port lane_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pins: $port has no net"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer [$inst getName]]
  }
  error "pins: $port reaches no $lane_master pin"
}

proc nearest_free_track {layer x used_name} {
  upvar $used_name used
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set coords [$grid getGridX]
  set pitch [expr {[lindex $coords 1] - [lindex $coords 0]}]
  set first [lindex $coords 0]
  set index [expr {round(double($x - $first) / $pitch)}]
  foreach step {0 1 -1 2 -2 3 -3} {
    set track [expr {$first + ($index + $step) * $pitch}]
    if {![info exists used($layer,$track)]} {
      set used($layer,$track) 1
      return $track
    }
  }
  error "pins: no free $layer track near $x"
}

proc place_top_pins {path lane_master spine_lo spine_hi band_lo band_hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [$die yMax]
  set west [$die xMin]

  foreach bterm [$block getBTerms] {
    set planned([$bterm getName]) 0
  }
  set placed_count 0
  set west_ports {}
  set west_layers {}

  foreach group [read_pin_order $path] {
    lassign $group edge region layers ports
    foreach port $ports {
      if {![info exists planned($port)]} {
        error "pins: $port is in $path but not a port of the design"
      }
      if {$planned($port)} {
        error "pins: $port is listed twice"
      }
      set planned($port) 1
    }

    # straight above the lane pins
    if {$edge eq "north" && [string match lane* $region]} {
      set last_x -1
      set lane_instances {}
      foreach port $ports {
        lassign [lane_pin_of_port $port $lane_master] x lane_layer instance
        if {$x <= $last_x} {
          error "pins: $port is out of the lane's west-to-east order"
        }
        set last_x $x
        lappend lane_instances $instance
        set layer [expr {$lane_layer in $layers ? $lane_layer : [lindex $layers end]}]
        if {$layer ne $lane_layer} {
          set x [nearest_free_track $layer $x used]
        } elseif {[nearest_free_track $layer $x used] != $x} {
          error "pins: the lane pin of $port at $x is off the top's $layer tracks"
        }
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
          -location [list [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]]
        incr placed_count
      }
      if {[llength [lsort -unique $lane_instances]] != 1} {
        error "pins: $region reaches several lanes: [lsort -unique $lane_instances]"
      }
      continue
    }

    if {$edge eq "north" && $region eq "spine"} {
      foreach port $ports slot [spread_slots [llength $ports] $layers x $spine_lo $spine_hi] {
        lassign $slot x layer
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
          -location [list [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]]
        incr placed_count
      }
      continue
    }

    # west lines are one sequence, placed together below
    if {$edge eq "west" && $region eq "band"} {
      lappend west_ports {*}$ports
      set west_layers $layers
      continue
    }
    error "pins: no rule for edge $edge region $region"
  }

  foreach port $west_ports slot [spread_slots [llength $west_ports] $west_layers y $band_lo $band_hi] {
    lassign $slot y layer
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [list [expr {double($west) / $dbu}] [expr {double($y) / $dbu}]]
    incr placed_count
  }

  foreach port [array names planned] {
    if {!$planned($port)} {
      error "pins: port $port is not in $path"
    }
  }
  puts "pins: placed $placed_count ports from $path"
}

proc count_spine_ports {path} {
  set count 0
  foreach group [read_pin_order $path] {
    if {[lindex $group 1] eq "spine"} {
      incr count [llength [lindex $group 3]]
    }
  }
  return $count
}
