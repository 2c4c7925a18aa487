# Sign-off of the lane partition, pcc_lane, tested in place by the top's bench
include = "signoff/pcc_lane.limits.toml"
design = "designs/pcc_lane.json"

# layout views that the flow writes
[files]
synth = "build/pcc_lane/synth.v"
def = "build/pcc_lane/final.def"
gds = "build/pcc_lane/final.gds"

[[mode]]
name = "func"
sdc = "constraints/pcc_lane.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/pcc_lane.shift.sdc"
