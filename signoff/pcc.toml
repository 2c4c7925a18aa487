# Sign-off of the top, pcc, with the lane hardened as a block
include = "signoff/pcc.limits.toml"
design = "design.json"

# layout views that the flow writes
[files]
synth = "build/pcc/synth.v"
def = "build/pcc/final.def"
gds = "build/pcc/final.gds"

[[mode]]
name = "func"
sdc = "constraints/pcc.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/pcc.shift.sdc"

# FIFO storage: the kit's two-clock register file, typical Liberty only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# the lane partition, placed four times
[[macro]]
name = "pcc_lane"
lef = "build/pcc_lane/pcc_lane.lef"
gds = "build/pcc_lane/final.gds"
lib = { slow = "build/pcc_lane/pcc_lane_slow.lib", typical = "build/pcc_lane/pcc_lane_typical.lib", fast = "build/pcc_lane/pcc_lane_fast.lib" }
