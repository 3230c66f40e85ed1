export DESIGN_NAME = cpr_top
export DESIGN_NICKNAME = cpr_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/top
TILE_VIEWS ?= $(TOP_ROOT)/build/tile/views
TILE_GDS ?= $(TOP_ROOT)/build/tile/final.gds
export TOP_FLOW = $(TOP_ROOT)/flow/top

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/cpr_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/cpr_top.flow.sdc
# The flow unsets SDC_FILE before the clock tree hooks run, which read this copy.
export TOP_FLOW_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = ss ff
export ADDITIONAL_LEFS = $(TILE_VIEWS)/cpr_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_VIEW = $(TOP_BUILD)/lib/fakeregfile_128x64.lib
# The tile's views are those made under the coupling model (release 1.3), so that the top's
# repairs see the tile's own crosstalk behind its pins; sign-off and the hand-off read the
# plain views.
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/cpr_tile_ss_xt.lib $(SRAM_VIEW)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/cpr_tile_ff_xt.lib $(SRAM_VIEW)
export ADDITIONAL_GDS = $(TILE_GDS)
# the kit ships no GDS of its SRAM
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(TOP_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_DIR = $(TOP_BUILD)/floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/dont_use_hook.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# scan: two chains on the core clock and one on the ring clock, tiles' chains through their ports
export FLOW_COMMON = $(TOP_ROOT)/flow/common
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = {clk scan_in[32] scan_out[32]} {clk scan_in[33] scan_out[33]} \
                     {ring_clk scan_in[34] scan_out[34]}
export SCAN_LAST_BARRED = *stage1*
export SCAN_CHAIN_FILE = $(TOP_BUILD)/scan_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/stitch_hook.tcl
# spare cells, about 2% of the own routed cells in clusters of 13, on the core clock (release 1.4)
export SPARE_CLUSTERS ?= 44
export SPARE_CLOCK_PORT = clk
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/keepout_hook.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# The timing-driven placer's own repairs buffer the rough placements of its early passes. Left
# to the repairs after placement, the top took 346 fewer cells and kept 11 ps more setup slack
# (run top-18).
export GPL_KEEP_OVERFLOW = 0
export TNS_END_PERCENT = 100
# Before routing the estimates put hold slack 10 to 50 ps below extraction's, so those repairs
# aim at -10 ps, and the repair on the routed and extracted wires at +5 ps.
export HOLD_SLACK_MARGIN ?= -10
export ROUTE_HOLD_SLACK_MARGIN ?= 5
# the stream inputs' last hold repair, which aims 1 ps short of it: the flat floor of 5 ps, the
# 6.6 ps by which flat timing reads them below the top alone (run both-47) and 2.4 ps of margin
export ROUTE_HOLD_PORT_OFFSET ?= 14
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/dont_use_hook.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, with the SRAMs on the register tree, then repair on the constraints read
# again over the tree, at both corners
export PRE_CTS_TCL = $(TOP_FLOW)/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl

# routing, with hold repaired again on the extracted wires
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_margin.tcl
# The repairs on global routes see the tiles' arcs 20% late, about 50 ps on the star's paths out
# of the tiles, which coupling later takes from them (release 2.0, runs top-42 and both-43).
export STAR_LATE_DERATE ?= 1.2
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_hold.tcl
# hold cells farther than this from their loads are moved there (um)
export HOLD_AT_LOAD_DISTANCE ?= 10
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
# then the final repair against crosstalk under the layout tool's coupling model, with the
# blanket cures left off, and the power recovery by threshold voltage (release 1.3)
export CROSSTALK_SETUP_MARGIN ?= 10
export CROSSTALK_RECOVER_GUARD ?= 10
# At 0 ps the repair padded endpoints that meet hold narrowly, with about 1,400 buffers; just
# under 0 it repairs only those that fail (release 2.0, run both-43).
export CROSSTALK_HOLD_MARGIN ?= -1
export CROSSTALK_CURES_OFF = 1
# On the 1.4 base (spares and corridor) a price of 30 per cent of area for 1% of the period
# ended 43 ps short in one build and spent 3,900 cells in another (run both-31). At 2.0 the price
# decided nothing: 1.2, 5, 10 and 30 all stopped 40 to 48 ps short without the star's margin
# (run both-43).
export CROSSTALK_AREA_PER_PERIOD ?= 1.2
export CROSSTALK_ROUNDS ?= 6
export CROSSTALK_DELAY_CELLS = HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
