# Flow-scripts settings for dhole_ire, exported to build/flow/vars.sh

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = dhole_ire
export DESIGN_NICKNAME = dhole_ire
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/dhole_ire.v
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# LVT comes first, so flops, taps and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_UTILIZATION = 52
# Outline frozen at RTL freeze: the 52% start of the frozen netlist
export CORE_WIDTH      = 122.148
export CORE_HEIGHT     = 183.600
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN     = 1.08
export MACRO_HALO      = 1.08
export COPY_CHANNEL    = 16
export BITMAP_CHANNEL  = 12
export BITMAP_POSITION = 0.62
export REGION_SHARES   = 0.43 0.14 0.26 0.17
export TAPCELL_DISTANCE = 25

# Layers
# Signals stop at M6, so M7 holds only the top level's reserved tracks and stays out of every later
# metal ECO: the router reroutes a net whose pins change on all its layers, and moves neighbours too.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CLOCK_LAYERS    = M5 M6
export PIN_LAYERS      = M4 M6
export SOUTH_PIN_LAYER = M5

# Power grid
export M9_PITCH        = 7.68
export M9_WIDTH        = 1.6
export M8_PITCH        = 2.7
export M8_WIDTH        = 0.288

# Scan
export SCAN_CHAINS     = 16
export ASYNC_INPUTS    = core_rst_n ref_rst_n

# Spare cells
# A grid point holds the logic group; alternate points add the drive group, and points in the denser
# half of the register map add a second logic group and two register groups (a clock gate and its two
# flops each). The kit has no 2:1 mux, so AO22x1 stands for one.
export SPARE_COLUMNS   = 6
export SPARE_ROWS      = 9
export SPARE_VT        = R
export SPARE_GROUP_WIDTH = 7.02
export SPARE_GROUP_LOGIC = INVx1 INVx1 INVx3 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 OAI21x1 XOR2x1 AO22x1 HB1xp67
export SPARE_GROUP_DRIVE = INVx3 BUFx2 BUFx4 AOI22x1 OAI22x1 HB1xp67
export SPARE_GROUP_REGISTER = ICGx1 SDFHx1 SDFHx1

# Placement
export PLACE_DENSITY   = 0.62
export PLACE_REPAIR_TIMING = 1
export HOLD_GATE_MARGIN = 40
