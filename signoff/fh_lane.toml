include = "signoff/fh_lane.limits.toml"
design = "designs/fh_lane.json"

[files]
synth = "build/fh_lane/results/asap7/fh_lane/base/1_2_yosys.v"
odb = "build/fh_lane/results/asap7/fh_lane/base/6_final.odb"
gds = "build/fh_lane/results/asap7/fh_lane/base/6_final.gds"

# Constraints by mode
[[mode]]
name = "func"
sdc = ["constraints/fh_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fh_lane.sdc"]
