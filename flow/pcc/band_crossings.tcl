# Band crossings of the placed top: the nets across its busiest cuts, by the
# registers, macro pins or ports that they join

source flow/common.tcl

read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set lane_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_lane"} {
    set lane_box [$inst getBBox]
  }
}
if {$lane_box eq ""} {
  error "band crossings: no lane in the placed top"
}
set north_floor [expr {[$lane_box yMax] - 2000}]

# names without their indices
proc kind {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[\d+\]} $name {[]} name
  regsub -all {\d+} $name {N} name
  regsub {\$_.*} $name {} name
  return $name
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc end_name {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "pcc_lane"} {
    return "lane/[kind [[$iterm getMTerm] getName]]"
  }
  if {[string match fake* $master]} {
    return "SRAM/[kind [[$iterm getMTerm] getName]]"
  }
  if {[string match TIE* $master]} {
    return "tie cell"
  }
  if {[[$inst getMaster] isSequential]} {
    return [kind [$inst getName]]
  }
  return "logic"
}

# Buffers and inverters are followed, so a repeated net counts by its ends.
proc source_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 50} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [end_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    return "port [kind [$bterm getName]]"
  }
  error "band crossings: net [$net getName] has no driver"
}

proc sinks_of {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 50} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[sinks_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend ends [end_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [kind [$bterm getName]]"
  }
  lsort -unique $ends
}

# spans, counted as the placement's cut profile counts them
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set lowest [$core yMax]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set lowest [expr {min($lowest, [$box yMin])}]
  }
  if {[llength $xs] < 2 || $lowest >= $north_floor} {
    continue
  }
  set xs [lsort -integer $xs]
  lappend spans [list [lindex $xs 0] [lindex $xs end] $net]
}

set step 1000
set buckets [expr {[$core xMax] / $step + 1}]
for {set i 0} {$i <= $buckets} {incr i} {
  set change($i) 0
}
foreach span $spans {
  set first [expr {[lindex $span 0] / $step + 1}]
  set last [expr {[lindex $span 1] / $step}]
  if {$last >= $first} {
    incr change($first)
    incr change([expr {$last + 1}]) -1
  }
}
set crossing 0
set busiest 0
set busiest_at 0
for {set i 0} {$i < $buckets} {incr i} {
  incr crossing $change($i)
  set count($i) $crossing
  if {$crossing > $busiest} {
    set busiest $crossing
    set busiest_at [expr {$i * $step}]
  }
}

# The placement's summary names the worst cut against its tracks.
set summary [open $build_dir/4_place.summary]
set worst_at ""
while {[gets $summary line] >= 0} {
  if {[regexp {^band_worst_cut_x_um\s+(\S+)} $line -> value]} {
    set worst_at [expr {int(round($value * $dbu))}]
  }
}
close $summary
if {$worst_at eq ""} {
  error "band crossings: no band_worst_cut_x_um in 4_place.summary"
}

# A cut along a column of SRAM pins also counts the short nets into them,
# so the cuts 1 um to either side are given too.
set report [open $build_dir/4_place.crossings w]
set worst_bucket [expr {$worst_at / $step}]
puts $report [format "nets across x = %.1f, %.1f and %.1f um: %d, %d and %d" \
  [expr {double($worst_at - $step) / $dbu}] [expr {double($worst_at) / $dbu}] [expr {double($worst_at + $step) / $dbu}] \
  $count([expr {$worst_bucket - 1}]) $count($worst_bucket) $count([expr {$worst_bucket + 1}])]
puts $report ""
foreach {title cut} [list "worst cut against its tracks" $worst_at "busiest cut" $busiest_at] {
  array unset classes
  set total 0
  foreach span $spans {
    lassign $span low high net
    if {$low / $step + 1 > $cut / $step || $high / $step < $cut / $step} {
      continue
    }
    set ends [sinks_of $net 0]
    if {[llength $ends] > 2} {
      set ends [concat [lrange $ends 0 1] and more]
    }
    set class "[source_of $net 0] -> [join $ends {, }]"
    if {![info exists classes($class)]} {
      set classes($class) 0
    }
    incr classes($class)
    incr total
  }
  puts $report [format "%s at x = %.1f um: %d nets" $title [expr {double($cut) / $dbu}] $total]
  set rows {}
  foreach class [array names classes] {
    lappend rows [list $classes($class) $class]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $report [format "%6d  %s" {*}$row]
  }
  puts $report ""
}
close $report
puts "band crossings: worst cut at [expr {double($worst_at) / $dbu}] um, busiest $busiest nets at [expr {double($busiest_at) / $dbu}] um"
