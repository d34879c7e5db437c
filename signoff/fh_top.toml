include = ["signoff/fh_top.limits.toml", "signoff/fh_top_bumps.toml"]
design = "design.json"
patience = 4

[vars]
lane_views = "build/fh_lane/views"

[files]
synth = "build/fh_top/results/asap7/fh_top/base/1_2_yosys.v"
odb = "build/fh_top/results/asap7/fh_top/eco/6_final.odb"
gds = "build/fh_top/results/asap7/fh_top/eco/6_final.gds"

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
lef = "$lane_views/fh_lane.lef"
gds = "build/fh_lane/results/asap7/fh_lane/eco/6_final.gds"
lib = { slow = "$lane_views/fh_lane_slow.lib", typical = "$lane_views/fh_lane_typ.lib", fast = "$lane_views/fh_lane_fast.lib" }

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the lanes' chains are brought out to the block's scan ports"

# Scan ports get half of their chain clock's period outside the block in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode keeps the functional port budgets, and scan gets half its period
[[timing.port]]
name = "rx*_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "evt_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "time_count"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# APB byte offset
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is never decoded"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack"]
reason = "the APB bridge's request and acknowledge, levels held until answered, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "the request's fields, held from the request's rise until its acknowledge, loaded in core_clk only once the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "the response, held while the acknowledge stands, loaded in apb_clk only once the acknowledge has crossed"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "raw APB reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "raw core reset into the top's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
modes = ["func"]
reason = "raw resets into each lane, whose own two-flop synchronizers are judged in the lane's sign-off"
