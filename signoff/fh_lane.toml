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

# Partition port budgets
# The lane takes 400 ps of each core_clk path toward the sequencer and the top
# the other 600 ps (Hiunchuli-FH specification, section Lane port budgets).
[[timing.port]]
name = "hdr_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "pld_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "time_count"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_axis_*"
input_ns = [0.0, 1.1]

# Scan ports get half of their chain clock's period on each side
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
