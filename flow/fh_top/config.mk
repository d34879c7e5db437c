# Block top flow settings

export FH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = fh_top
export DESIGN_NICKNAME = fh_top
export PLATFORM = asap7
# The lane enters as a port-only module written from its Liberty view, since
# the lane's own RTL carries a parameter that its Liberty cell lacks.
export TOP_LANE_STUB ?= $(FH_ROOT)/build/fh_top/lane_stub/fh_lane.v
export VERILOG_FILES = $(sort $(wildcard $(FH_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(FH_ROOT)/rtl/top/*.sv)) \
                       $(TOP_LANE_STUB)
export SDC_FILE = $(FH_ROOT)/constraints/fh_top.sdc
# Runs repeat exactly only at one thread count
export NUM_CORES = 8

# Lane and SRAM views
# The lane's abstract and timing views come from the lane flow.
export TOP_LANE_VIEWS ?= $(FH_ROOT)/build/fh_lane/views
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef \
                         $(KIT_LEF)/fakeregfile_64x64.lef \
                         $(TOP_LANE_VIEWS)/fh_lane.lef
SRAM_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_LANE_VIEWS)/fh_lane_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The lane's layout comes from its ECO run.
export TOP_LANE_GDS ?= $(FH_ROOT)/build/fh_lane/results/asap7/fh_lane/eco/6_final.gds
export ADDITIONAL_GDS = $(TOP_LANE_GDS)

# Corners
# Synthesis maps at the slow corner. Placement repairs against slow and fast.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_VIEWS)/fh_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_VIEWS)/fh_lane_fast.lib
# The typical corner, which only the ECO's second pass loads, to judge the
# slew at registers' clock pins where sign-off judges it
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_VIEWS)/fh_lane_typ.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =

# Keep DFFHQx4 out, because it has no scan twin. The platform assigns this list
# after the design settings, so the override is needed to keep it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
# The outline follows from the lane's size and the synthesized area. The SRAMs
# stand at R0 and MY, since the router reaches no pin of a turned fakeram.
export TOP_START_UTILIZATION = 52
# The die height holds the RTL-freeze outline (355.86 x 177.93 um, 63,318
# um2) within the top's die-area goal of 63,600 um2, instead of following
# the synthesized area.
export TOP_DIE_HEIGHT = 177.93
export TOP_LANE_ORIENT = R0 R0 MY MY
# The die height is the stack of lane row, strips and SRAM band, and every
# micron of it moves the top's utilization by about one point. The strips
# therefore keep only a few rows beyond the row halo: two above the lanes
# for the receive ports' buffers, four below them for the lane gates.
export TOP_LANE_CHANNEL = 12
export TOP_LANE_CHANNEL_MIN = 5.4
export TOP_NORTH_STRIP = 1.08
export TOP_GATE_STRIP = 2.16
export TOP_SRAM_CHANNEL = 10.0
export TOP_SRAM_BACK_GAP = 2.0
export TOP_WEST_STRIP = 10.0
export TOP_EAST_STRIP = 10.0
export PRE_FLOORPLAN_TCL = $(FH_ROOT)/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FH_ROOT)/flow/fh_top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FH_ROOT)/scripts/top_macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FH_ROOT)/scripts/top_pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FH_ROOT)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FH_ROOT)/scripts/top_gates.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FH_ROOT)/flow/fh_top/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FH_ROOT)/flow/fh_top/pre_place_repair.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_CHAINS = 8 core_clk 9 core_clk 10 core_clk 11 apb_clk
export SCAN_ENABLE_PORT = scan_en

# Clock tree
# The trunk and its delay cells are the project's own, built before the tree.
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_REGION_GATE = ICGx5_ASAP7_75t_L
export TOP_LANE_GATE = ICGx2_ASAP7_75t_L
export TOP_TRUNK_BAND_BUFFER = BUFx16f_ASAP7_75t_L
# Each leg's buffer can be set on its own. A BUFx8 on the east leg narrows
# the spread at SS by about 4 ps only while the trunk keeps its routes, and
# a rerouted east leg arrives about 30 ps late, so both legs keep the trunk
# buffer.
export TOP_TRUNK_WEST_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_EAST_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(FH_ROOT)/flow/fh_top/pre_cts.tcl
# The flow's repair after the tree is replaced by the project's own, which
# reads the constraints again once the registers' clock arrivals exist.
export SKIP_CTS_REPAIR_TIMING = 1
export FH_SDC_FILE = $(FH_ROOT)/constraints/fh_top.sdc
export POST_CTS_TCL = $(FH_ROOT)/flow/common/post_cts.tcl
export FH_POST_TREE_TCL = $(FH_ROOT)/flow/fh_top/sram_clocks.tcl $(FH_ROOT)/flow/fh_top/region_balance.tcl \
                         $(FH_ROOT)/flow/fh_top/lane_clock_delay.tcl $(FH_ROOT)/flow/common/scan_reorder.tcl
# Subtrees of the sequencer and packet-buffer regions are padded at their
# roots to one target, within the tolerance, with the pad buffer below.
export TOP_REGION_PAD_BUFFER = BUFx2_ASAP7_75t_L
export TOP_REGION_LEAF_PAD_BUFFER = BUFx8_ASAP7_75t_L
export TOP_REGION_TOLERANCE_PS = 10
export TOP_REGION_TARGET_PS =
# The sequencer's window SRAM is read 40 ps ahead of its region's target, a
# useful skew inside the region's 80 ps. At the region's late end its read
# data misses setup into the sequencer's event count by up to about 30 ps,
# while its read inputs keep over 120 ps of setup slack. Only the read clock
# moves. Its write clock and the window state SRAM, which has read slack to
# spare, stay at the target.
export TOP_REGION_EARLY_PINS = u_core.u_window_seq.u_macro/rclk 40
# Mean core_clk arrival at the lane's registers from its pin, at SS, as the
# lane's sign-off reads it on its ECO database
export TOP_LANE_TREE_PS = 168
export TOP_LANE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export FH_SRAM_LEAF_ROOTS = pbuf_clk seq_clk
export FH_SETUP_HELD_LOW = scan_en
export FH_DPL_MAX_DISPLACEMENT = 100 20
export HOLD_SLACK_MARGIN = 15
export FH_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Global route
# The router gets 30 congestion iterations, since its overflow east of the
# logic still falls after the tenth (965 tracks at 10, 433 at 25).
# The flow's own repair on global-route parasitics is skipped for its run
# time (SKIP_INCREMENTAL_REPAIR).
export PRE_GLOBAL_ROUTE_TCL = $(FH_ROOT)/flow/fh_top/pre_global_route.tcl
# M2 blockages along the SRAMs' top and bottom edges, one M2 pitch high,
# ahead of the detailed route
export PRE_DETAIL_ROUTE_TCL = $(FH_ROOT)/flow/fh_top/pre_detail_route.tcl
export FH_SRAM_EDGE_BLOCKAGE_UM = 0.036
# Balance the clock again and repair timing on global-route parasitics, so
# that the detailed router routes the repaired block once
export POST_GLOBAL_ROUTE_TCL = $(FH_ROOT)/flow/fh_top/post_global_route.tcl
export FH_GRT_CLOCK_TCL = $(FH_ROOT)/flow/fh_top/region_balance.tcl $(FH_ROOT)/flow/fh_top/lane_clock_delay.tcl
export FH_GRT_CLOCK_SLEW = 55
# Repeaters on region-tree nets with a load pin over 80 ps at SS, for
# groups whose centre lies over 20 um from the driver
export FH_GRT_CLOCK_NET_SLEW = 80
export FH_GRT_CLOCK_REPEATER_REACH = 20
export FH_GRT_CLOCK_REPEATER_CELL = BUFx16f_ASAP7_75t_L
# A leaf whose buffer is the one load of a balance pad is split too, the pad
# first taking the leaf buffer's size
export ECO_CLOCK_PAD_UPSIZE = 1
export FH_CLOCK_ROUTING_LAYERS = M4-M7
export FH_GRT_PLAIN_TREE = 1
# The trunk's H and drops take the project's own routes on M6 rows over the
# lanes, the H one gcell row above the lane row's lowest row and the drops
# three. The global router alone takes them round the rows under the lane
# edge.
export FH_TRUNK_ROUTE = 1
export FH_TRUNK_ROUTE_H_ROWS = 1
export FH_TRUNK_ROUTE_DROP_ROWS = 3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired after detailed routing only. The kit has no diode
# cell, and the repair after a route with overflow leaves the router's
# result unusable for the parasitics estimate (EST-0005).
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route
# The router stops after 16 iterations, and any violation left by then is
# judged at sign-off.
export DETAILED_ROUTE_END_ITERATION = 16

# Timing ECO, first pass
# The second pass overrides some of these on its make command line. The
# ECO's global route takes the same layer adjustments as the flow's.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_SLEW_MARGIN = 10
# Each repair_timing call of the ECO stops after 600 iterations. A setup
# iteration takes about a second on the top, and the later ones gain little.
export ECO_MAX_ITERATIONS = 600
# One round on the extraction, whose changed nets are routed again globally
# on their own. The repairs at global route leave the ECO only the misses
# that detailed routing adds, and the clock nets that the round leaves alone
# keep their wires. A round on global-route parasitics would need a global
# route of every net from no wires, which routes the trunk again.
export ECO_GRT_ROUNDS = 0
export ECO_KEEP_CLOCK_WIRES = 1
# Every data net is routed again in detail, and the clock nets keep their
# wires. On kept data wires the route can stop with DRT-1231 (a pin without
# access point) on untouched pins, and the retry that clears the pin's net
# can leave hundreds of violations, while a route of every data net ends
# with one violation or none.
export ECO_KEEP_WIRES = 0
# Larger drivers for the slew misses that repair_design leaves on the
# extraction, scan flops within their family
export ECO_SLEW_DRIVERS = 1
export ECO_SLEW_DRIVER_ALLOW = SDFH*
# No leaf splits or port delay cells in the ECO
# Port-register delay cells after detailed routing put the latest port
# register far behind the mean. A leaf split in the ECO moves registers to a
# new net that the round counts without wire, and once routed they arrive
# late enough to break the region's skew and hold. The leaf splits run at
# global route only (FH_GRT_CLOCK_SLEW), where the region balance follows
# them.
export ECO_CLOCK_SLEW =
export ECO_CLOCK_SPAN = 30
export ECO_PORT_SKEW =
# No further round on mixed parasitics (ECO_MIXED_ROUNDS), in which every
# net that the first round changed takes estimated parasitics and every
# other its extraction. Such a round on global-route parasitics can stop
# with RSZ-0074, one with an incremental global route begun ahead of its
# repairs with GRT-0703, and one ending in a global route of every net leaves
# hundreds of router violations. The first round's setup margin of 20 ps
# allows for its new nets, which it counts without wire and which read about
# 17 ps worse on placement estimates.
export ECO_MIXED_ROUNDS = 0
export ECO_MIXED_SOURCE = placement
export ECO_MIXED_SETUP_MARGIN = 25
export ECO_MIXED_SLEW_MARGIN = 20
# No repair_timing -hold after the delay cells up the hold paths
export ECO_HOLD_REPAIR = 0
# Delay cells up the hold paths, where every path through the pin keeps
# 20 ps of setup slack after the cell. The hold miss from evt_axis_tready
# into the event output's keep register has far more setup slack up its
# branch than at the register, whose other inputs leave little. HB4xp67's
# delays are its mean on the routed top's paths at FF and SS, and HB1xp67's
# are estimates.
export ECO_HOLD_UPSTREAM_CELLS = HB4xp67_ASAP7_75t_R 48 99 HB1xp67_ASAP7_75t_R 20 45
export ECO_HOLD_UPSTREAM_KEEP = 20
export ECO_HOLD_UPSTREAM_PASSES = 6
export ECO_PORT_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Delay cells straight ahead of the hold misses that repair_timing leaves,
# where the pin keeps 100 ps of setup slack
export ECO_HOLD_DELAY_CELL = HB1xp67_ASAP7_75t_R
export ECO_HOLD_SETUP_KEEP = 100
# The ECO builds the power grid again from the grid script after its first
# round, so that a grid change reaches a routed database.
export ECO_PDN_TCL = $(PDN_TCL)
export FH_ECO_LAYER_ADJUSTMENTS = M2-M5 0.25 M6-M7 0

# Final report
export PRE_FINAL_REPORT_TCL = $(FH_ROOT)/flow/fh_top/pre_final_report.tcl
