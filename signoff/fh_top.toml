include = "signoff/fh_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fh_top/results/asap7/fh_top/base/1_2_yosys.v"
odb = "build/fh_top/results/asap7/fh_top/base/6_final.odb"
gds = "build/fh_top/results/asap7/fh_top/base/6_final.gds"

# Constraints by mode
[[mode]]
name = "func"
sdc = ["constraints/fh_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fh_top.sdc"]

# Memories and the hardened lane
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fh_lane"
lef = "build/fh_lane/views/fh_lane.lef"
gds = "build/fh_lane/results/asap7/fh_lane/base/6_final.gds"
lib = { slow = "build/fh_lane/views/fh_lane_slow.lib", fast = "build/fh_lane/views/fh_lane_fast.lib" }

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the lanes' chains are brought out to the block's scan ports"
