# Masonry-SNB layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow

# Design
export DESIGN_NAME = masonry_snb
export DESIGN_NICKNAME = masonry_snb
export PLATFORM = asap7
export NUM_CORES = 6

# Synthesized netlist and its constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/masonry_snb.v
export SDC_FILE = $(BUILD_DIR)/synth/masonry_snb.sdc

# Libraries: the slow corner for setup, the fast one for hold
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells that layout must not add
# The platform sets this list after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R

# Floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 2.16

# Core fixed at RTL freeze: 52% of the frozen netlist's cell and macro area
export FLOORPLAN_CORE_SIZE = 297.540 198.720
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins, placed after the grid so that the east edge's M6 pins miss its straps
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_DIR = $(FLOW_DIR)/pins

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk_core:6 clk_link:1 clk_apb:1

# Clock tree and repair after it
export SETUP_SLACK_MARGIN = 50

# Hold margins before routing
# The routed layout is repaired again on its extracted parasitics, so these
# margins need only keep that repair small. A scan input between flops that
# the tree stage left within 7 ps of its margin lost at most 7 ps once routed
# (run 28). With margins of 25 and 15 ps the layout held 12,050 hold buffers
# (run 31).
export HOLD_SLACK_MARGIN = 10
export SCAN_HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_scan.tcl

# Hold margins on the routed layout, with an ideal driver at the inputs
# Every end and every input is repaired to 10 ps beyond the uncertainty. This
# covers the difference between the flow's extraction and sign-off's (0.5 ps
# in run 41), and flat timing at a chip top, which can read hold inside a
# block and at its inputs a few ps worse than the block alone. On run 41's
# routed layout, a margin of 10 ps for every end added 1,322 cells and left
# setup unchanged, where 3 ps had added 90.
export ROUTE_HOLD_SLACK_MARGIN = 10
export PORT_HOLD_SLACK_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_slack.tcl
