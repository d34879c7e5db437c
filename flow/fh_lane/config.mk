# Lane partition flow settings

export FH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = fh_lane
export DESIGN_NICKNAME = fh_lane
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FH_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(FH_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(FH_ROOT)/constraints/fh_lane.sdc
# Runs repeat exactly only at one thread count
export NUM_CORES = 8

# Corners
# Synthesis maps at the slow corner. Placement repairs against slow and fast.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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
# The top places this outline, so it stays fixed. It holds the synthesis at
# MATCH_ENTRIES 20 at 58% start utilization. The lane is as short as it can
# be while four of them with 12 um channels still fit across the top, whose
# width is twice the height of its stack of lane, gate strip and SRAM band.
export DIE_AREA = 0 0 79.056 86.94
export CORE_AREA = 1.08 1.08 77.976 85.86
export LANE_START_UTILIZATION = 58
export POST_FLOORPLAN_TCL = $(FH_ROOT)/flow/fh_lane/floorplan.tcl
export PDN_TCL = $(FH_ROOT)/flow/fh_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Pins
# South pins span the east four fifths of the edge, over the sequencer, when
# lanes 0 and 1 are placed R0 and lanes 2 and 3 MY.
export LANE_NORTH_PINS = rx_*
export LANE_SOUTH_PIN_SPAN = 0.20 1.00
export LANE_NORTH_PIN_SPAN = 0.10 0.90
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FH_ROOT)/flow/fh_lane/pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -corner_avoidance 2

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FH_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 0 core_clk 1 rx_clk
export SCAN_ENABLE_PORT = scan_en
# The flow erases MIN_BUF_CELL_AND_PORTS before placement, so the scan port
# buffer is named here.
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
# The design repairs at placement and at global route split nets of more than
# LANE_MAX_FANOUT loads and keep a slew margin (in percent of the Liberty
# limit), since both estimates read long nets' slew low (flow/fh_lane/fanout.tcl).
# A larger margin adds buffers on the outputs' paths and costs them setup.
export LANE_MAX_FANOUT = 32
export PRE_RESIZE_TCL = $(FH_ROOT)/flow/fh_lane/fanout.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FH_ROOT)/flow/fh_lane/fanout.tcl
export SLEW_MARGIN = 20

# Clock tree
# The flow's repair after the tree is replaced by the project's own, which
# reads the constraints again once the registers' clock arrivals exist.
export SKIP_CTS_REPAIR_TIMING = 1
export FH_SDC_FILE = $(FH_ROOT)/constraints/fh_lane.sdc
export POST_CTS_TCL = $(FH_ROOT)/flow/common/post_cts.tcl
# Hold inside a lane reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15

# Timing ECO after routing
# Setup and slew are repaired against the extracted parasitics, but the
# resizer has no wire estimate for the nets it changes and the block is routed
# again afterwards, so both keep a margin.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_SLEW_MARGIN = 20
