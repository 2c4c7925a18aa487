# Final netlists of one level: logic only, and every cell with its supply

source flow/common.tcl

set out_dir $::env(HANDOFF_VIEW_DIR)
file mkdir $out_dir
read_db $build_dir/final.odb

# Fill, decaps and taps carry no logic; the timing and simulation netlist
# leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set physical $master 1
    }
}
puts "netlists: [dict size $physical] physical-only masters: [lsort [dict keys $physical]]"
write_verilog -include_pwr_gnd $out_dir/$design.pg.v
write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
