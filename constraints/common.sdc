# Read by both levels in both modes, in ps and fF

source /opt/signoff/sdc.tcl

# The output pin of the one register that matches pattern. Failing here beats
# a generated clock quietly lost because synthesis renamed its divider.
proc divider_output {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "divider_output: [llength $found] registers match $pattern, expected exactly one"
  }
  return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

# A register that sees a divided clock inverted would be timed half a pclk
# cycle off, and the port budgets would lose their reference registers.
proc require_upright {clock} {
  set inverted [llength [all_registers -fall_clock $clock -edge_triggered]]
  if {$inverted} {
    error "require_upright: $clock reaches $inverted registers inverted; the divider flop's output pin must reach the clock select without an inversion (store the clock's complement in the register)"
  }
}

# outside drivers and loads
# Timing views are written with timing_view set, because the view writer
# counts the clock port's driving cell into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
