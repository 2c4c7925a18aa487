# Interim view of the lane from its power grid, until its abstract exists.
# It has the outline, pins and supply pins, and no timing.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LANE_DEF)
write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW)
