include = "signoff/fh_lane.limits.toml"
design = "designs/fh_lane.json"

[files]
synth = "build/fh_lane/results/asap7/fh_lane/base/1_2_yosys.v"
odb = "build/fh_lane/results/asap7/fh_lane/eco/6_final.odb"
gds = "build/fh_lane/results/asap7/fh_lane/eco/6_final.gds"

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

# Configuration addresses are word addresses
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "lane registers are 32-bit words, so the byte offset within a word is never decoded"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "crossing FIFO pointers, Gray coded, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read_handshake.request", "u_fifo.u_read_handshake.acknowledge",
        "u_fifo.u_write_handshake.request", "u_fifo.u_write_handshake.acknowledge"]
reason = "the FIFO's reset handshake, single-bit levels held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_dropped.gray", "u_rx.u_frames.gray", "u_rx.u_truncated.gray"]
reason = "receive counters, each bit into a two-flop synchronizer. A count moves one Gray bit, and a receive reset clears the counters two rx_clk cycles after the FIFO's reset request, on which the core side clears its copies"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "raw receive reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset into its two-flop synchronizer"

# The lane cases that use the ports alone, for coverage and mutants: the top's
# bench takes a packet's payload only after its header, so it cannot show a
# payload beat offered early, which header_order checks at the lane's ports.
# counter_reset reaches inside the lane and is left out of this build.
[[extra_bench]]
top = "fh_lane_cases_tb"
files = ["rtl/common/fh_sync.sv", "rtl/common/fh_reset_sync.sv", "rtl/lane/fh_cdc_fifo.sv", "rtl/lane/fh_lane.sv",
         "rtl/lane/fh_lane_counter.sv", "rtl/lane/fh_lane_gray_counter.sv", "rtl/lane/fh_lane_match.sv",
         "rtl/lane/fh_lane_parse.sv", "rtl/lane/fh_lane_regs.sv", "rtl/lane/fh_lane_reset_handshake.sv",
         "rtl/lane/fh_lane_rx.sv", "rtl/lane/fh_lane_stage.sv", "tests/lane/fh_lane_cases_tb.sv"]
plusargs = ["+case=header_order +seed=1", "+case=header_wait", "+case=match_race", "+case=rx_reset_boundary"]
