# Top power grid: M8 and M9 mesh under the bumps, reaching lanes and SRAMs

source flow/common.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# A square array of micro-bumps centred on the die, VDD and VSS in a
# checkerboard, with as many rows and columns as fit with every pad inside
# the die. scripts/bumps.py reads these two values to place the sign-off's
# sources. An array of one bump for each full pitch of the die's height
# left the die of 238.41 um with five rows, the lowest 39.2 um from the
# south edge, and the SRAMs under it dropped 2.41% on VSS in the sign-off's
# IR check, against 1.65% with the six rows that fit (1.89% and 1.50% on
# VDD).
set bump_pitch 40.0
set bump_pad 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]

# M9 pairs repeat four times a bump pitch, VSS first. The offset puts a VSS
# strap 2.5 um east of each bump column and a VDD strap 2.5 um west, so every
# pad covers two straps of its own net whichever net it carries.
set m9_pitch [expr {$bump_pitch / 4}]
set m9_offset [expr {fmod($first_bump_x + $m9_pitch / 4 - $core_left, $m9_pitch)}]

# Top cells: rails on M1 and M2 and M5 straps. M6 and M7 stay free for
# signals in the band, so M5 joins M8 through a via stack of at most four
# rows of cuts: a full one under a 2 um M8 strap would close 30 M6 tracks.
# Every M8 row still closes some 6 M6 tracks over the SRAMs, where the
# SRAM straps stand 1.92 um apart, so M8 repeats every 8 um and not 6.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes bring their supply out on M6. M7 straps over each lane join them
# to M8. The cut pitch of 0.078 um keeps V6 and V7 cuts 0.046 um apart,
# which the default via arrays do not. The halo keeps the top's M5 straps
# off the lanes' edges, so that the probe and FIFO pins there can leave on
# M5: a strap that ended 96 nm above lane 0 left its neighbouring probe
# pins only M6 vias inside the lane's blockage, and 109 shorts.
define_pdn_grid -name lane -macro -cells pcc_lane -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch 0.078

# SRAMs bring their supply out as M4 stripes. M5 straps cross them and
# stack up to M8, with short pads on M6 and M7 as above. Each SRAM draws
# its 4 mW through these straps alone, so they are 0.312 um wide.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.648 -pitch 1.92 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
