# The top's LEF and its timing view at one corner, for chip integration

source flow/common.tcl

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_VIEW_DIR)
file mkdir $out_dir
read_db $build_dir/final.odb

# As for the lane's views, the constraints are read without driving cells,
# and each corner has a session of its own.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints
read_parasitics $build_dir/final.spef
set_propagated_clock [all_clocks]

# Every layer in use, M1 to M9, is blocked over the whole outline, so the
# chip reaches the top only at its edge pins and its M9 supply straps.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
