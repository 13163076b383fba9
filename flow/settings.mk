# Flow settings by stage

# Run
NUM_CORES ?= 8

# Outline
# The core is a 3:2 rectangle sized for the target utilization U of the area left free:
#   W * H = CELL_AREA / U + SRAM_AREA + HALO_AREA + KEEPOUT_AREA,  W = 1.5 * H
# make outline applies this formula to the cell area of the placed database.
TARGET_UTILIZATION    = 0.53
UTILIZATION_TOLERANCE = 0.03
CELL_AREA_PLAN        = 800000
CORE_WIDTH            = 2167.20
CORE_HEIGHT           = 1443.96

# Macros
MACRO_HALO     = 10
PIN_SIDE_CLEARANCE = 2
CHANNEL_HEIGHT = 80
PAIR_GAP       = 20
STACK_WEST_X   = 10
STACK_EAST_X   = 1372.20
STACK_WEST_TOP = 1433.96
STACK_EAST_TOP = 1283.96
SOUTH_TABLE_Y  = 10
OFFSET_TABLE_X = 10
BEAM_TABLE_X   = 1740.20
MIN_ROW_WIDTH  = 14
COLUMN_X1      = 805
COLUMN_X2      = 1362.20

# Keep-out at the north-east corner
KEEPOUT_SIZE = 150

# Pins
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL   = Metal2

# Power grid
# Length of each channel's far end whose supply stacks feed the channel's rails, and the
# stripes in between that keep theirs (every eighth of each net, about 280 um apart)
CHANNEL_FEED_LENGTH  = 60
CHANNEL_FEED_STRIDE  = 8
TOPMETAL1_WIDTH      = 5.0
TOPMETAL1_PITCH_PLAN = 35
COLUMN_TOPMETAL1_WIDTH = 2.2
METAL5_WIDTH         = 2.0
METAL5_PITCH         = 37.8
SRAM_METAL5_PITCH    = 20
TAP_WIDTH            = 50
TAP_SPACING          = 10
TAP_DEPTH            = 12

# Clock trunk: distance of each mouth tap from the column's edge
CLOCK_TAP_INSET = 60
# Longest branch of the clock trunk without a repeater (um)
CLOCK_REPEATER_PITCH = 300

# Placement
# 0.65 leaves room in the column for the buffers of repair: at 0.70 legalizing them moved cells
# by up to 130 um and global routing overflowed by 3,846 (runs/r06_channels.rst)
PLACE_DENSITY     = 0.65
# Unit regions for global placement
# Off: placing the units into their regions by script (run H2) gave 50% more wire than the
# placer alone and a global-route overflow of 263,038 (runs/r13_unit_regions.rst). The boxes
# still serve the report of each unit's area by region.
UNIT_REGIONS         = 0
# The south regions end at SOUTH_REGION_TOP, the estimator's
# part of the south centre at ESTIMATOR_REGION_X2, and the normalizer's part of the column
# starts at NORTH_REGION_BOTTOM
SOUTH_REGION_TOP     = 300
ESTIMATOR_REGION_X2  = 1110
NORTH_REGION_BOTTOM  = 1250
REGION_DENSITY       = 0.6
# Width of the column band that holds each stack's mouth buffers
MOUTH_BAND        = 200
# Routing
# The global router's extra iterations clear overflow by detours. On run U's clock trees, 30 of
# them left an overflow of 323 at -3.73 ns, with 118 nets routed over 500 um beyond their pins'
# box; 10 left 395 at -1.39 ns with 58 such nets, and none left 9,932 (trials I3 and I4).
GLOBAL_ROUTE_ITERATIONS = 10
# The detailed router's iterations are set in flow/detail_route.tcl and flow/round_route.tcl.
# DETAIL_ROUTE_ANTENNA_REPAIR=0 leaves out the rounds' antenna repair (flow/round_route.tcl).
DETAIL_ROUTE_ANTENNA_REPAIR ?= 1
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
