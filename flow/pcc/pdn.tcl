# Top power grid: M8 and M9 mesh over the die, reaching lanes and SRAMs

source flow/common.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: rails on M1 and M2, M5 straps, and the mesh. M6 and M7 stay
# free for signals in the band, so M5 joins M8 through a via stack. The
# stack takes at most four rows of cuts: a full one under a 1.6 um M8 strap
# would close 25 M6 tracks along the whole band.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes bring their supply out on M6. M7 straps over each lane join them
# to M8. The cut pitch of 0.078 um keeps V6 and V7 cuts 0.046 um apart,
# which the default via arrays do not.
define_pdn_grid -name lane -macro -cells pcc_lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch 0.078

# SRAMs bring their supply out as M4 stripes. M5 straps cross them and
# stack up to M8, with short pads on M6 and M7 as above.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
