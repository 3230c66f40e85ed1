export PLATFORM = asap7
export DESIGN_NAME = cpr_tile
export DESIGN_NICKNAME = cpr_tile

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_FLOW)/../..)
TILE_BUILD ?= $(PROJECT_DIR)/build/tile
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/cpr_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cpr_tile.flow.sdc
# The flow unsets SDC_FILE before the clock tree hooks run, which read this copy.
export TILE_FLOW_SDC = $(SDC_FILE)

# LVT for flops, clock buffers and most logic, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: outline and pins from floorplan.py, scan flops swapped in
include $(TILE_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(TILE_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan_hook.tcl

# power grid, with the M5 straps of floorplan.mk
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# scan: four chains on clk, stitched after the first placement
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]} \
                     {clk scan_in[2] scan_out[2]} {clk scan_in[3] scan_out[3]}
export SCAN_LAST_BARRED =
export SCAN_CHAIN_FILE = $(TILE_BUILD)/scan_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/stitch_hook.tcl
# spare cells, about 1% of the routed cells in clusters of 13 (release 1.4)
export SPARE_CLUSTERS ?= 20
export SPARE_CLOCK_PORT = clk

# power settings of the layout tool, read by placement, the clock tree step and global routing
export TILE_LAYOUT_OPTIONS = $(PROJECT_DIR)/tools/tile_layout_options.tcl
export PRE_GLOBAL_PLACE_TCL = $(TILE_LAYOUT_OPTIONS)
export PRE_GLOBAL_ROUTE_TCL = $(TILE_LAYOUT_OPTIONS)

# placement
# A target density of 0.73 (0.65 before) cuts the placed wire length by 7%, and with it the
# switching power. The fullest area of the global route then takes 94% of what detailed
# routing can fill (92% before), and detailed routing ends clean.
export PLACE_DENSITY_LB_ADDON = 0.30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree, then repair on the constraints read again over the tree, at both corners
export PRE_CTS_TCL = $(TILE_FLOW)/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
# The top reads the tile's hold from its views, and flat timing across the levels can lose
# a few picoseconds of it, so the repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10
# Synthesis that prices power leaves the tile's paths nearer the clock, and the repairs kept
# only +9.8 ps of setup at sign-off. Aiming at 15 ps gives +26.7 ps for 0.06 mW (run both-19).
export SETUP_SLACK_MARGIN = 15

# final repair against crosstalk on the routed and extracted tile, under the layout tool's
# coupling model, then power recovery with SLVT barred (release 1.3)
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/route_crosstalk.tcl
export CROSSTALK_SETUP_MARGIN ?= 8
export CROSSTALK_RECOVER_GUARD ?= 10
export CROSSTALK_HOLD_MARGIN ?= 1
export CROSSTALK_CURES_OFF = 0
export CROSSTALK_AREA_PER_PERIOD ?= 1.2
export CROSSTALK_ROUNDS ?= 3
