# The routed lane's LEF and its timing view at one corner

source flow/common.tcl

set corner $::env(CORNER)
# The shift-mode view, written from the shift-mode SDC, gives the top the
# lane's scan clock insertion, by which the top balances sclk, and the
# lane's pins in shift mode, which the top's shift-mode ECO times.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
read_db $build_dir/final.odb

# The view is written without driving cells on the inputs, since the model
# would count the clock port's driver into every arc. Each corner has a
# session of its own, because with several loaded the fast view takes the
# slow clock-to-output.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints
read_parasitics $build_dir/final.spef
set_propagated_clock [all_clocks]

# The lane keeps M1 to M6 to itself; the top crosses it on M7 only.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name $view_name $build_dir/$view_name.lib
