# cpr_top through placement, on the tile's abstract; needs tools/tools.mk and flow/flow.mk

TOP_BUILD ?= build/top
TOP_THREADS := 4
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/cpr_top/base
TOP_NETLIST := $(TOP_BUILD)/synth/cpr_top.v
TOP_SDC := constraints/cpr_top.flow.sdc
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TILE_LEF := $(TOP_TILE_VIEWS)/cpr_tile.lef
TILE_SS_LIB := $(TOP_TILE_VIEWS)/cpr_tile_ss.lib
TILE_FF_LIB := $(TOP_TILE_VIEWS)/cpr_tile_ff.lib
# the tile's views under the coupling model, which the top's layout reads (release 1.3)
TILE_SS_XT_LIB := $(TOP_TILE_VIEWS)/cpr_tile_ss_xt.lib
TILE_FF_XT_LIB := $(TOP_TILE_VIEWS)/cpr_tile_ff_xt.lib

# the top's own units; the tile is a hardened block
TOP_RTL := rtl/cpr_pkg.sv $(filter-out rtl/cpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SRAM view with the kit's timing and no internal power
TOP_SRAM_VIEW := $(TOP_BUILD)/lib/fakeregfile_128x64.lib

TOP_TILE_GDS ?= $(TILE_BUILD)/final.gds

# The tree's skew bound keeps the port registers near the mean clock arrival, as in the tile.
TOP_CTS_MAX_SKEW := 30

# The top's hold repairs may use the delay cells, each of which gives the delay of several
# buffers. The platform bars them with the other fractional drives, which stay barred.
# HB1xp67 stays barred too (release 1.3): as a hold cell, a port buffer or a repeater it was
# the weak driver of most of the long wires that crosstalk slowed (run top-22).
XP_NOT_DELAY := *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* HB1xp67_ASAP7*
TOP_LAYOUT_DONT_USE := $(subst *xp*_ASAP7*,$(XP_NOT_DELAY),$(LAYOUT_DONT_USE))
TOP_ORFS = $(ORFS) -j1 DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs TOP_BUILD=$(abspath $(TOP_BUILD)) \
  TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)' $(call layout_cts_args,$(TOP_CTS_MAX_SKEW)) \
  PRE_GLOBAL_PLACE_TCL=$(LAYOUT_NOISE_HOOK) LAYOUT_CROSSTALK_HOOK=$(LAYOUT_CROSSTALK_HOOK)

.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top check-floorplan-top-routed cts-top \
  global-route-top route-top final-top image-top buffer-classes-top

$(TOP_SRAM_VIEW): $(ASAP7_LIBS)/fakeregfile_128x64.lib flow/top/sram_view.py
	mkdir -p $(dir $@)
	python3 flow/top/sram_view.py $< $@

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): SYNTH_TOP = cpr_top
$(TOP_NETLIST): SYNTH_OUT = $(TOP_BUILD)/synth
$(TOP_NETLIST): SYNTH_SOURCES = $(TOP_RTL)
$(TOP_NETLIST): SYNTH_SDC = $(TOP_SDC)
$(TOP_NETLIST): SYNTH_LIBS = $(SS_LIBS) $(TOP_SRAM_VIEW) $(TILE_SS_LIB)
$(TOP_NETLIST): SYNTH_BLACKBOXES = cpr_tile
$(TOP_NETLIST): FLOW_THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_VIEW) $(TILE_SS_LIB) tools/synth.tcl
	$(SYNTHESIZE)

# die, tiles, SRAMs, keep-out and pins, derived from the tile's outline
$(TOP_BUILD)/floorplan/floorplan.mk: flow/top/floorplan.py $(TILE_LEF)
	mkdir -p $(dir $@)
	python3 flow/top/floorplan.py --tile-lef $(TILE_LEF) \
	  --sram-lef $(ASAP7_LEFS)/fakeregfile_128x64.lef --out $(dir $@) | tee $(dir $@)summary.txt

$(TOP_RESULTS)/1_synth.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_BUILD)/floorplan/floorplan.mk $(TILE_SS_LIB) \
  $(TILE_FF_LIB) $(TILE_SS_XT_LIB) $(TILE_FF_XT_LIB) $(TILE_LEF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/top/config.mk \
  flow/top/dont_use_hook.tcl flow/top/floorplan_hook.tcl flow/top/floorplan_procs.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl
	$(TOP_ORFS) do-floorplan

# scan stitched after the first global placement
$(TOP_RESULTS)/3_3_place_gp.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/stitch_hook.tcl \
  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/top/keepout_hook.tcl $(LAYOUT_NOISE_HOOK)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The star paths need their repeaters and sizes at placement to show what the floorplan
# allows, so the placement's timing repair runs here and its result becomes 3_place.
$(TOP_RESULTS)/3_place.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

place-top: $(TOP_BUILD)/place_report.txt

$(TOP_BUILD)/place_report.txt: FLOW_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/place_report.txt: $(TOP_RESULTS)/3_place.odb flow/top/report_place.tcl
	PLACED_DB=$< PLACED_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SS_LIBS='$(SS_LIBS) $(TILE_SS_LIB) $(TOP_SRAM_VIEW)' FF_LIBS='$(FF_LIBS) $(TILE_FF_LIB) $(TOP_SRAM_VIEW)' \
	  $(TIMED) $@.log $(LAYOUT) flow/top/report_place.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@
	grep -E '^(cells|ss:|ff:)' $@

# constraints and taps of the placed top, before the clock tree
early-top: $(TOP_BUILD)/3_place.def
	$(SIGNOFF) run signoff/cpr_top.toml --early $(TOP_BUILD)/3_place.def

# floorplan and scan rules, on the floorplan and the first global placement
check-floorplan-top: $(TOP_BUILD)/check_floorplan.txt

$(TOP_BUILD)/%.def: FLOW_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/%.def: $(TOP_RESULTS)/%.odb $(EXPORT_LAYOUT)
	LAYOUT_DB=$< EXPORT_DEF=$@ $(LAYOUT) $(EXPORT_LAYOUT) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_BUILD)/settings.txt: flow/top/config.mk $(TOP_BUILD)/floorplan/floorplan.mk
	$(TOP_ORFS) -s print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER > $@

TOP_FLOORPLAN_CHECK = python3 flow/check_floorplan.py --rules flow/top/floorplan_rules.toml \
  --def floorplan=$(TOP_BUILD)/2_floorplan.def --def placed=$(TOP_BUILD)/3_3_place_gp.def \
  $(addprefix --lef ,$(TECH_LEFS) $(TILE_LEF) $(ASAP7_LEFS)/fakeregfile_128x64.lef) \
  --settings $(TOP_BUILD)/settings.txt --chains $(TOP_BUILD)/scan_chains.json

$(TOP_BUILD)/check_floorplan.txt: flow/check_floorplan.py flow/top/floorplan_rules.toml \
  $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/3_3_place_gp.def $(TOP_BUILD)/settings.txt
	$(TOP_FLOORPLAN_CHECK) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# clock tree and the repair after it
cts-top: $(TOP_BUILD)/cts_timing.txt

$(TOP_RESULTS)/4_cts.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/cts_wires.tcl flow/top/cts_repair.tcl flow/top/config.mk
	$(TOP_ORFS) do-cts

# global route, judged for overflow, congestion and timing before detailed routing
global-route-top: $(TOP_BUILD)/grt_timing.txt

$(TOP_RESULTS)/5_1_grt.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/top/sram_access.tcl flow/top/global_route_margin.tcl \
  flow/top/global_route_hold.tcl flow/common/hold_at_load.tcl flow/common/clock_nets.tcl
	$(TOP_ORFS) do-5_1_grt
	$(call route_congestion,$(TOP_BUILD)/orfs/logs/asap7/cpr_top/base/5_1_grt.log)

# detailed route and fill cells
route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/top/route_hold.tcl flow/top/tie_merge.tcl \
  flow/common/route_crosstalk.tcl \
  flow/common/hold_at_load.tcl flow/common/clock_nets.tcl \
  flow/common/vt_recover.tcl $(LAYOUT_CROSSTALK_HOOK)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and GDS with the kit's cells and the tile's GDS
final-top: $(TOP_BUILD)/cts_timing.txt $(TOP_BUILD)/grt_timing.txt $(TOP_BUILD)/final.def \
  $(TOP_BUILD)/final.gds $(TOP_BUILD)/final_timing.txt

$(TOP_RESULTS)/6_final.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/top/final_rc.tcl
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(TOP_ORFS) do-gds

$(TOP_BUILD)/final.def: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

# picture of the routed top for the documents
image-top: doc/images/cpr_top.png

doc/images/cpr_top.png: $(TOP_BUILD)/final.def $(LAYOUT_IMAGE) $(TILE_LEF)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TECH_LEFS) $(TILE_LEF) $(ASAP7_LEFS)/fakeregfile_128x64.lef' \
	  IMAGE_DEF=$< IMAGE_WIDTH=600 IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash $(LAYOUT_IMAGE) > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

# timing of a stage at both corners, with the tile's views and the SRAM's, and the Vt mix
TOP_SS_LIBS := $(SS_LIBS) $(TILE_SS_LIB) $(TOP_SRAM_VIEW)
TOP_FF_LIBS := $(FF_LIBS) $(TILE_FF_LIB) $(TOP_SRAM_VIEW)
$(TOP_BUILD)/cts_timing.txt: TIMING_DB = $(TOP_RESULTS)/4_cts.odb
$(TOP_BUILD)/cts_timing.txt: TIMING_PARASITICS = placement
$(TOP_BUILD)/grt_timing.txt: TIMING_DB = $(TOP_RESULTS)/5_1_grt.odb
$(TOP_BUILD)/grt_timing.txt: TIMING_PARASITICS = global_routing
$(TOP_BUILD)/final_timing.txt: TIMING_DB = $(TOP_RESULTS)/6_final.odb
$(TOP_BUILD)/final_timing.txt: TIMING_PARASITICS = extraction
$(TOP_BUILD)/cts_timing.txt $(TOP_BUILD)/grt_timing.txt $(TOP_BUILD)/final_timing.txt: FLOW_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/cts_timing.txt $(TOP_BUILD)/grt_timing.txt $(TOP_BUILD)/final_timing.txt: \
  $(TOP_BUILD)/%_timing.txt: $(TIMING_REPORT)
	@rm -f $@ $@.tmp
	@for corner in ss ff; do \
	  LAYOUT_DB=$(TIMING_DB) LAYOUT_SDC=$(TOP_SDC) LAYOUT_PROPAGATED=1 \
	    LAYOUT_PARASITICS=$(TIMING_PARASITICS) \
	    LAYOUT_LIBS="$$(if [ $$corner = ss ]; then echo '$(TOP_SS_LIBS)'; else echo '$(TOP_FF_LIBS)'; fi)" \
	    REPORT_FILE=$@.$$corner $(TIMED) $@.$$corner.log $(LAYOUT) $(TIMING_REPORT) \
	    > $@.$$corner.log 2>&1 || { tail -20 $@.$$corner.log; exit 1; }; \
	  sed "s/^/$$corner /" $@.$$corner | head -6 >> $@.tmp; \
	done
	cat $@.tmp
	@awk '/^ss cells/ { share = $$NF; sub("%", "", share); \
	  if (share + 0 > $(SLVT_MAX_PCT)) { print "FAIL: SLVT " share "% of cells, over $(SLVT_MAX_PCT)%"; exit 1 } }' $@.tmp
	mv $@.tmp $@

$(TOP_BUILD)/cts_timing.txt: $(TOP_RESULTS)/4_cts.odb
$(TOP_BUILD)/grt_timing.txt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_BUILD)/final_timing.txt: $(TOP_RESULTS)/6_final.odb

# supply points of the drop analysis, from the die and the M9 straps of the placed top
BUMP_MAP := signoff/cpr_top.bumps.toml
.PHONY: bump-map bump-map-check

bump-map: $(TOP_BUILD)/3_place.def flow/top/bump_map.py
	python3 flow/top/bump_map.py --def $< --out $(BUMP_MAP)

# the committed map must be the one that the placed top gives
bump-map-check: $(TOP_BUILD)/3_place.def flow/top/bump_map.py
	python3 flow/top/bump_map.py --def $< --out $(TOP_BUILD)/bumps.toml
	diff -q $(BUMP_MAP) $(TOP_BUILD)/bumps.toml

# hand-off of the top, as of the tile: GDS with the tiles merged, LEF, Liberty at each corner
# from a session of its own, netlist, parasitics, a stand-alone SDC of each mode, the list of
# spare cells and the chain table traced in the database
HANDOFF_TOP_RESULTS := $(TOP_RESULTS)
HANDOFF_TOP_GDS := $(TOP_BUILD)/final.gds
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SPARES := $(TOP_BUILD)/handoff/cpr_top.spares.tsv
TOP_HANDOFF := $(TOP_VIEWS)/cpr_top.gds $(TOP_VIEWS)/cpr_top.lef $(TOP_VIEWS)/cpr_top.v \
  $(foreach corner,ss tt ff,$(TOP_VIEWS)/cpr_top_$(corner).lib $(TOP_VIEWS)/cpr_top_$(corner).spef) \
  $(TOP_VIEWS)/cpr_top.func.sdc $(TOP_VIEWS)/cpr_top.shift.sdc $(TOP_SPARES) $(TOP_VIEWS)/cpr_top.scan_chains.json
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/cpr_tile_$(1).lib
.PHONY: handoff-top handoff

handoff-top: $(TOP_HANDOFF)

handoff: handoff-tile handoff-top

# a record of spares that a metal-only fix took, which the list leaves off (none at 2.1)
TOP_TAKEN_SPARES ?=

$(TOP_SPARES): $(TOP_BUILD)/final.def $(SPARE_LIST) $(TOP_TAKEN_SPARES)
	mkdir -p $(dir $@)
	python3 $(SPARE_LIST) --def $< --out $@ $(if $(TOP_TAKEN_SPARES),--taken $(TOP_TAKEN_SPARES))

# the chain table of the top: order, length and inversion of each chain, traced in the routed
# database from each scan_out back to its scan_in, in the order of the stitch record
TOP_CHAINS_TRACED := $(TOP_BUILD)/scan_chains_traced.json
CHAIN_TABLE := flow/metal/chain_table.py
CHAIN_TRACE := flow/metal/chains.tcl

$(TOP_BUILD)/chain_order.txt: $(TOP_BUILD)/scan_chains.json $(CHAIN_TABLE)
	python3 $(CHAIN_TABLE) --chains $< --out $@

$(TOP_CHAINS_TRACED): FLOW_THREADS = $(TOP_THREADS)
$(TOP_CHAINS_TRACED): $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/chain_order.txt $(CHAIN_TRACE)
	LAYOUT_DB=$< CHAIN_TABLE=$(TOP_BUILD)/chain_order.txt CHAIN_FILE=$@.tmp \
	  $(LAYOUT) $(CHAIN_TRACE) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -h 'FLW-102' $@.log
	mv $@.tmp $@

$(TOP_VIEWS)/cpr_top.scan_chains.json: $(TOP_CHAINS_TRACED)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/cpr_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/cpr_top.v: $(HANDOFF_TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_VIEWS)
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $@

$(TOP_VIEWS)/cpr_top_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_VIEWS)
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $@

# floorplan rules on the routed top too, for the wires below M6 in the keep-out and the
# corridor that the abstract leaves open
check-floorplan-top-routed: $(TOP_BUILD)/check_floorplan_routed.txt

$(TOP_BUILD)/check_floorplan_routed.txt: flow/check_floorplan.py flow/top/floorplan_rules.toml \
  $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/3_3_place_gp.def $(TOP_BUILD)/settings.txt \
  $(TOP_BUILD)/final.def
	$(TOP_FLOORPLAN_CHECK) --def routed=$(TOP_BUILD)/final.def \
	  > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# The keep-out and its corridor hold nothing below M6, so the abstract leaves them free on
# those layers.
$(TOP_VIEWS)/cpr_top.lef: FLOW_THREADS = $(TOP_THREADS)
$(TOP_VIEWS)/cpr_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(BLOCK_VIEW) flow/top/lef_keepout.py \
  flow/check_floorplan.py flow/top/floorplan_rules.toml
	mkdir -p $(TOP_VIEWS)
	LAYOUT_DB=$< VIEW_LEF=$(TOP_BUILD)/abstract.lef $(LAYOUT) $(BLOCK_VIEW) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	python3 flow/top/lef_keepout.py --lef $(TOP_BUILD)/abstract.lef --rules flow/top/floorplan_rules.toml --out $@

$(TOP_VIEWS)/cpr_top.sdc: $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(TOP_VIEWS)/cpr_top_%.lib: FLOW_THREADS = $(TOP_THREADS)
$(TOP_VIEWS)/cpr_top_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/cpr_top.sdc $(BLOCK_VIEW)
	LAYOUT_DB=$< LAYOUT_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef LAYOUT_SDC=$(TOP_VIEWS)/cpr_top.sdc \
	  VIEW_LIB=$@ VIEW_LIBRARY=cpr_top_$* \
	  LAYOUT_LIBS='$(call CORNER_LIBS,$*,$(SS_LIBS),$(TT_LIBS),$(FF_LIBS)) $(call TOP_TILE_LIB,$*) $(TOP_SRAM_VIEW)' \
	  $(TIMED) $@.log $(LAYOUT) $(BLOCK_VIEW) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_BUILD)/clock_means_%.txt: FLOW_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/clock_means_%.txt: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_SDC) $(CLOCK_MEANS)
	LAYOUT_DB=$< LAYOUT_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef LAYOUT_SDC=$(TOP_SDC) MEANS_FILE=$@ \
	  MEANS_CLOCKS='clk ring_clk' \
	  LAYOUT_LIBS='$(call CORNER_LIBS,$*,$(SS_LIBS),$(TT_LIBS),$(FF_LIBS)) $(call TOP_TILE_LIB,$*) $(TOP_SRAM_VIEW)' \
	  $(LAYOUT) $(CLOCK_MEANS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_VIEWS)/cpr_top.%.sdc: constraints/cpr_top.%.sdc $(TOP_BUILD)/clock_means_ss.txt \
  $(TOP_BUILD)/clock_means_ff.txt $(HANDOFF_SDC)
	mkdir -p $(TOP_VIEWS)
	python3 $(HANDOFF_SDC) --sdc $< --slow $(TOP_BUILD)/clock_means_ss.txt \
	  --fast $(TOP_BUILD)/clock_means_ff.txt --out $@

# added buffers of the routed top by kind and path class, with the SRAM clock timing; the
# earlier stages give only their cell census
TOP_BUFFER_DATA := $(TOP_BUILD)/buffer_classes
TOP_BUFFER_STAGES := 1_synth 3_3_place_gp 3_place 4_cts 5_1_grt

buffer-classes-top: $(TOP_BUILD)/buffer_classes.txt

$(TOP_BUILD)/buffer_classes.txt: FLOW_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/buffer_classes.txt: $(TOP_RESULTS)/6_final.odb flow/top/buffer_classes.tcl \
  flow/top/buffer_classes.py $(TOP_SDC) $(TILE_SS_LIB) $(TILE_FF_LIB) $(TOP_SRAM_VIEW)
	mkdir -p $(TOP_BUFFER_DATA)
	@for stage in $(TOP_BUFFER_STAGES); do \
	  LAYOUT_DB=$(TOP_RESULTS)/$$stage.odb OUTPUT_PREFIX=$(TOP_BUFFER_DATA)/$$stage \
	    $(LAYOUT) flow/top/buffer_classes.tcl > $(TOP_BUFFER_DATA)/$$stage.log 2>&1 \
	    || { tail -20 $(TOP_BUFFER_DATA)/$$stage.log; exit 1; }; \
	done
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef LAYOUT_SDC=$(TOP_SDC) \
	  SS_LIBS='$(TOP_SS_LIBS)' FF_LIBS='$(TOP_FF_LIBS)' OUTPUT_PREFIX=$(TOP_BUFFER_DATA)/6_final \
	  $(TIMED) $(TOP_BUFFER_DATA)/6_final.log $(LAYOUT) flow/top/buffer_classes.tcl \
	  > $(TOP_BUFFER_DATA)/6_final.log 2>&1 || { tail -20 $(TOP_BUFFER_DATA)/6_final.log; exit 1; }
	python3 flow/top/buffer_classes.py --data $(TOP_BUFFER_DATA) --final 6_final \
	  --stages $(TOP_BUFFER_STAGES) 6_final --tile-ss-lib $(TILE_SS_LIB) --tile-ff-lib $(TILE_FF_LIB) > $@.tmp
	mv $@.tmp $@

# the tile's cells by kind with their area, at each stage whose database is kept
TILE_CELL_DATA ?= $(CHECKS_BUILD)/cell_classes_tile
TILE_CELL_STAGES := 3_3_place_gp 3_place 4_cts 5_1_grt 6_final
TILE_CELL_KEPT = $(basename $(notdir $(wildcard $(TILE_CELL_STAGES:%=$(TILE_RESULTS)/%.odb))))
.PHONY: cell-classes-tile

cell-classes-tile:
	@mkdir -p $(TILE_CELL_DATA)
	@for stage in $(TILE_CELL_KEPT); do \
	  LAYOUT_DB=$(TILE_RESULTS)/$$stage.odb OUTPUT_PREFIX=$(TILE_CELL_DATA)/$$stage \
	    $(LAYOUT) flow/top/buffer_classes.tcl > $(TILE_CELL_DATA)/$$stage.log 2>&1 \
	    || { tail -20 $(TILE_CELL_DATA)/$$stage.log; exit 1; }; \
	done
	@python3 flow/top/buffer_classes.py --level tile --data $(TILE_CELL_DATA) --final 6_final \
	  --stages $(TILE_CELL_KEPT) > $(TILE_CELL_DATA)/cell_classes.txt
	@cat $(TILE_CELL_DATA)/cell_classes.txt
