# Hiunchuli-FH lane partition (fh_lane): limits from the specification.
# Partition port budgets, crossings, utilization, skew and insertion delay
# are the project's own and are not set here.
kind = "block"
kit = "asap7"

# Planned size: twice the lane estimate of 23,000 cells.
cells = 46000

# The lane's share of the 3% static drop; the top holds the other 2.5%.
# The split follows the drops measured on the routed lane (0.36%) and top.
[limits]
ir_drop_pct = 0.5

# Lanes route on M1-M5 only.
[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Outline at the specification's 58% starting utilization, fixed at RTL freeze
# from the frozen lane's cells (58.4% on 79.056 x 86.94 um).
[[goal]]
figure = "die_area_um2"
max = 6920
