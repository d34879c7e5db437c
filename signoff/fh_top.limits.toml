# Hiunchuli-FH block top (fh_top): limits from the specification.
# Crossings, utilization, skew, insertion delay and the trunk's gate
# arrivals are the project's own and are not set here.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 17,000 cells.
cells = 34000

# The top's share of the 3% static drop; each lane holds the other 0.5%.
# The split follows the drops measured on the routed lane (0.36%) and top.
[limits]
ir_drop_pct = 2.5

# Signals on M1-M7, M8 and M9 for power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# MAC receive streams, no backpressure
[[timing.port]]
name = "rx*_axis_*"
modes = ["func"]
input_ns = [0.0, 1.0]

# Event stream: data and valid out, ready in
[[timing.port]]
name = "evt_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Chip time count
[[timing.port]]
name = "time_count"
modes = ["func"]
input_ns = [0.0, 0.4]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drive and load on every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Four ports of minimum-size packets at one header decision every two cycles
[[goal]]
figure = "bench_decision_cycles"
max = 2.0

# Sequence-number beat out of a lane's crossing FIFO to the first event beat
[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline at the specification's 52% starting utilization at the top, fixed at
# RTL freeze from the frozen RTL's top cells and SRAMs and four lane outlines
# (52.4% on 355.86 x 177.93 um).
[[goal]]
figure = "die_area_um2"
max = 63600
