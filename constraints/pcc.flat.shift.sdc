# pcc with its four lanes linked flat, scan shift mode
source [file join [file dirname [info script]] pcc.shift.sdc]

# outputs
# The top's hold margin on its outputs stands in for this timing, which
# takes the budget as it is.
set_output_delay {*}$sclk_mean -min 0 [all_outputs]

# Nothing is added for the lanes. pclk is held at 0 in this mode, so no
# divider makes a clock, and every lane register takes sclk from the top's
# pin through its lane's clock selects.

# clock select gating checks
# Each clock select is a mux that synthesis maps to an OA222 with the
# consensus term (sclk or the divider's output). With scan_mode at 1 the
# select's output is sclk and (sclk or divider) leaves it so, yet the timer
# sees a divider's output meet sclk in one gate and infers a gating check
# there, which the divider's output misses by half a shift cycle. The check
# is disabled on the selects' divider inputs, found as the loads of each
# divider's output that sclk also reaches.
set sclk_cells [dict create]
foreach cell [get_fanout -from [get_ports sclk] -flat -only_cells] {
  dict set sclk_cells [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  dict unset sclk_cells [get_full_name $cell]
}
set select_divider_pins {}
set select_cells {}
foreach output [get_pins -hierarchical {*u_clk.divider_n*/QN *u_clk.divided_clock_n*/QN}] {
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[dict exists $sclk_cells [get_full_name $cell]]} {
      lappend select_divider_pins $load
      lappend select_cells [get_full_name $cell]
    }
  }
}
# one select behind each lane's divider and two behind the top's
if {[llength [lsort -unique $select_cells]] != 6} {
  error "pcc.flat.shift.sdc: [llength [lsort -unique $select_cells]] selects on divider outputs, expected 6"
}
set_disable_inferred_clock_gating $select_divider_pins
