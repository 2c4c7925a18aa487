# The lane's LEF and slow-corner Liberty, for the top

source flow/common.tcl

read_db $build_dir/4_place.odb

# The view is written without driving cells on the inputs, since the model
# would count the clock port's driver into every arc.
set ::timing_view 1
read_constraints
estimate_parasitics -placement

# The lane keeps M1 to M6 to itself; the top crosses it on M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_slow $build_dir/${design}_slow.lib
