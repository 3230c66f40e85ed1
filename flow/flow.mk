include tools/tools.mk

BUILD_DIR := $(CURDIR)/build
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef

# slow-corner libraries at both Vt; the first one read sets the units
SS_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# fast-corner libraries, in the same order
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
# libraries of one corner: $(call CORNER_LIBS,CORNER,SS,TT,FF)
CORNER_LIBS = $(if $(filter ss,$(1)),$(2),$(if $(filter tt,$(1)),$(3),$(4)))
TECH_LEFS := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops stay LVT and map to DFFHQN, the only flop with a scan twin, which is swapped in
# after the floorplan. The small drives are barred as in the platform.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  *DFF*_ASAP7_75t_SL
# Buffers that the layout adds stay LVT as well, which keeps SLVT (at most 25% of the
# cells) for the logic on late paths and leaves room for the repairs after the clock tree.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  *DF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL

# ORFS on one level, one stage after the other: $(call orfs_level,LEVEL,BUILD,DONT_USE)
orfs_level = $(ORFS) -j1 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(2)/orfs DONT_USE_CELLS='$(3)'
# results of ORFS: $(call orfs_results,BUILD,TOP)
orfs_results = $(1)/orfs/results/asap7/$(2)/base

# layout sessions of flow/common, with their inputs in the environment
TIMING_REPORT := flow/common/report_timing.tcl
EXPORT_LAYOUT := flow/common/export_layout.tcl
CI_CHECKS := flow/common/ci_checks.tcl
BLOCK_VIEW := flow/common/block_view.tcl

# pictures come from openroad's viewer, which the layout tool lacks
OPENROAD ?= openroad
LAYOUT_IMAGE := flow/common/layout_image.tcl

# tile
TILE_BUILD ?= $(BUILD_DIR)/tile
TILE_RESULTS := $(call orfs_results,$(TILE_BUILD),cpr_tile)
TILE_NETLIST := $(TILE_BUILD)/synth/cpr_tile.v
TILE_SDC := constraints/cpr_tile.flow.sdc
TILE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  designs/cpr_tile.json)
# The bound on the tree's skew keeps the port registers near the mean clock arrival, from
# which the port budgets count (5% of the period, 44 ps).
TILE_CTS_MAX_SKEW := 30
# From the clock tree on, the tile's repairs may use the delay cells HB2xp67 to HB4xp67,
# which take the place of BUFx4 hold buffers at a fraction of their internal power. HB1xp67
# stays barred with the other fractional drives, because the repairs strung it into chains of
# 200 to 600 more cells. Up to placement all of them stay barred, so that the port buffers
# and the scan chains that the floorplan check traces are plain buffers.
TILE_LAYOUT_DONT_USE := $(subst *xp*_ASAP7*,*xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
  *xp75_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
  HB1xp67_ASAP7*,$(LAYOUT_DONT_USE))
ORFS_TILE_PLACE = $(call orfs_level,tile,$(TILE_BUILD),$(LAYOUT_DONT_USE)) TILE_BUILD=$(TILE_BUILD) \
  $(call layout_cts_args,$(TILE_CTS_MAX_SKEW))
ORFS_TILE = $(call orfs_level,tile,$(TILE_BUILD),$(TILE_LAYOUT_DONT_USE)) TILE_BUILD=$(TILE_BUILD) \
  LAYOUT_CROSSTALK_HOOK=$(LAYOUT_CROSSTALK_HOOK) \
  $(call layout_cts_args,$(TILE_CTS_MAX_SKEW))

# outline from the first synthesis: cells with scan flops at 58% utilization, twice as
# wide as tall, with a margin of four rows around the core; M5 supply straps as offset,
# width, spacing and pitch, which the north pins keep clear of
TILE_CELL_AREA := 3654
TILE_UTILIZATION := 0.58
TILE_ASPECT := 2
TILE_MARGIN := 1.08
TILE_M5_STRAPS := 0.300 0.120 0.072 2.16

.PHONY: synth-tile floorplan-tile place-tile cts-tile global-route-tile route-tile final-tile \
  image-tile abstract-tile handoff-tile equivalence-tile check-floorplan-tile ci-flow-tile early-tile

synth-tile: $(TILE_NETLIST)

# Synthesis prices switching power, one percent of it against TILE_POWER_WEIGHT percent of
# area, on the ports' activity of the sustained workload, which the testbench plays on the RTL.
# At its high effort a low price keeps the starting utilization under 59% (run both-19).
TILE_POWER_WEIGHT := 0.1
TILE_SYNTH_EFFORT := high
TILE_WORKLOAD := $(TILE_BUILD)/workload
TILE_BENCH := tb/cpr_tile_tb.sv

$(TILE_WORKLOAD)/workload.vcd: $(TILE_RTL) $(TILE_BENCH) flow/checks/cell_models.py \
  tests/cases/tile/tile_random/stim.hex tests/cases/tile/tile_random/expect.hex
	mkdir -p $(TILE_WORKLOAD)
	python3 flow/checks/cell_models.py --kit $(CELL_MODEL_DIR) --out $(TILE_WORKLOAD)/cells.v $(TILE_RTL)
	{ echo $(TILE_WORKLOAD)/cells.v; ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v; \
	  for file in $(TILE_RTL) $(TILE_BENCH); do echo $(CURDIR)/$$file; done; } > $(TILE_WORKLOAD)/files.f
	$(SIMULATE_RUN) $(TILE_WORKLOAD)/files.f cpr_tile_tb $(call simulate_dump,$@) +test=tile_random \
	  +period_ns=0.8888 > $(TILE_WORKLOAD)/simulation.log 2>&1 || { tail -20 $(TILE_WORKLOAD)/simulation.log; exit 1; }
	grep -q 'BENCH PASS' $(TILE_WORKLOAD)/simulation.log || { tail -20 $(TILE_WORKLOAD)/simulation.log; exit 1; }

$(TILE_NETLIST): SYNTH_TOP = cpr_tile
$(TILE_NETLIST): SYNTH_OUT = $(TILE_BUILD)/synth
$(TILE_NETLIST): SYNTH_SOURCES = $(TILE_RTL)
$(TILE_NETLIST): SYNTH_SDC = $(TILE_SDC)
$(TILE_NETLIST): SYNTH_LIBS = $(SS_LIBS)
$(TILE_NETLIST): SYNTH_POWER_WEIGHT = $(TILE_POWER_WEIGHT)
$(TILE_NETLIST): SYNTH_ACTIVITY = $(TILE_WORKLOAD)/workload.vcd
$(TILE_NETLIST): SYNTH_ACTIVITY_SCOPE = cpr_tile_tb/dut
$(TILE_NETLIST): SYNTH_EFFORT = $(TILE_SYNTH_EFFORT)
$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(TILE_WORKLOAD)/workload.vcd
	$(SYNTHESIZE)

$(TILE_BUILD)/floorplan.mk: flow/tile/floorplan.py $(TILE_NETLIST) flow/flow.mk
	python3 flow/tile/floorplan.py --netlist $(TILE_NETLIST) --cell-area $(TILE_CELL_AREA) \
	  --utilization $(TILE_UTILIZATION) --aspect $(TILE_ASPECT) --margin $(TILE_MARGIN) \
	  --straps $(TILE_M5_STRAPS) --make $@ --tcl $(TILE_BUILD)/floorplan.tcl

$(TILE_BUILD)/floorplan.tcl: $(TILE_BUILD)/floorplan.mk

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_BUILD)/floorplan.mk
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(ORFS_TILE_PLACE) do-1_synth

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/floorplan.tcl \
  flow/tile/config.mk flow/tile/floorplan_hook.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl
	$(ORFS_TILE_PLACE) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb flow/tile/stitch_hook.tcl \
  flow/common/scan_stitch.tcl flow/common/spares.tcl tools/tile_layout_options.tcl
	$(ORFS_TILE_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(ORFS_TILE_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place-tile: $(TILE_BUILD)/place_timing.txt

$(TILE_BUILD)/place_timing.txt: $(TILE_RESULTS)/3_place.odb $(TIMING_REPORT)
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb LAYOUT_SDC=$(TILE_SDC) LAYOUT_LIBS='$(SS_LIBS)' \
	  REPORT_FILE=$@ $(TIMED) $@.log $(LAYOUT) $(TIMING_REPORT) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -E '^(wns|tns)' $@

# clock tree and the repair after it
cts-tile: $(TILE_BUILD)/cts_timing.txt

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/tile/cts_wires.tcl flow/tile/cts_repair.tcl
	$(ORFS_TILE) do-cts

# global route, judged for overflow and timing before detailed routing
global-route-tile: $(TILE_BUILD)/grt_timing.txt

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(ORFS_TILE) do-5_1_grt

# detailed route and fill cells
route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb flow/common/route_crosstalk.tcl flow/common/clock_nets.tcl \
  flow/common/vt_recover.tcl $(LAYOUT_CROSSTALK_HOOK)
	$(ORFS_TILE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and GDS with the kit's cells
final-tile: $(TILE_BUILD)/cts_timing.txt $(TILE_BUILD)/grt_timing.txt $(TILE_BUILD)/final.def \
  $(TILE_BUILD)/final.gds $(TILE_BUILD)/final_timing.txt

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(ORFS_TILE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(ORFS_TILE) do-gds

$(TILE_BUILD)/final.def: $(TILE_RESULTS)/6_final.odb
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE_BUILD)/final.gds: $(TILE_RESULTS)/6_final.gds
	cp $< $@

# picture of the routed tile for the documents
image-tile: doc/images/cpr_tile.png

doc/images/cpr_tile.png: $(TILE_BUILD)/final.def $(LAYOUT_IMAGE)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TECH_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=600 IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash $(LAYOUT_IMAGE) > $(TILE_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/image.log; exit 1; }

# timing of a stage at both corners, and the Vt mix of the specification
# release 1.3: at most 12% SLVT at each level
SLVT_MAX_PCT := 12
$(TILE_BUILD)/cts_timing.txt: TIMING_DB = $(TILE_RESULTS)/4_cts.odb
$(TILE_BUILD)/cts_timing.txt: TIMING_PARASITICS = placement
$(TILE_BUILD)/grt_timing.txt: TIMING_DB = $(TILE_RESULTS)/5_1_grt.odb
$(TILE_BUILD)/grt_timing.txt: TIMING_PARASITICS = global_routing
$(TILE_BUILD)/final_timing.txt: TIMING_DB = $(TILE_RESULTS)/6_final.odb
$(TILE_BUILD)/final_timing.txt: TIMING_PARASITICS = extraction
$(TILE_BUILD)/cts_timing.txt $(TILE_BUILD)/grt_timing.txt $(TILE_BUILD)/final_timing.txt: \
  $(TILE_BUILD)/%_timing.txt: $(TIMING_REPORT)
	@rm -f $@ $@.tmp
	@for corner in ss ff; do \
	  LAYOUT_DB=$(TIMING_DB) LAYOUT_SDC=$(TILE_SDC) LAYOUT_PROPAGATED=1 \
	    LAYOUT_PARASITICS=$(TIMING_PARASITICS) \
	    LAYOUT_LIBS="$$(if [ $$corner = ss ]; then echo '$(SS_LIBS)'; else echo '$(FF_LIBS)'; fi)" \
	    REPORT_FILE=$@.$$corner $(TIMED) $@.$$corner.log $(LAYOUT) $(TIMING_REPORT) \
	    > $@.$$corner.log 2>&1 || { tail -20 $@.$$corner.log; exit 1; }; \
	  sed "s/^/$$corner /" $@.$$corner | head -6 >> $@.tmp; \
	done
	cat $@.tmp
	@awk '/^ss cells/ { share = $$NF; sub("%", "", share); \
	  if (share + 0 > $(SLVT_MAX_PCT)) { print "FAIL: SLVT " share "% of cells, over $(SLVT_MAX_PCT)%"; exit 1 } }' $@.tmp
	mv $@.tmp $@

$(TILE_BUILD)/cts_timing.txt: $(TILE_RESULTS)/4_cts.odb
$(TILE_BUILD)/grt_timing.txt: $(TILE_RESULTS)/5_1_grt.odb
$(TILE_BUILD)/final_timing.txt: $(TILE_RESULTS)/6_final.odb

# netlists and DEFs of saved stages
$(TILE_BUILD)/%.def $(TILE_BUILD)/%_eq.v: $(TILE_RESULTS)/%.odb $(EXPORT_LAYOUT)
	LAYOUT_DB=$< EXPORT_DEF=$(TILE_BUILD)/$*.def EXPORT_NETLIST=$(TILE_BUILD)/$*_eq.v \
	  EXPORT_REMOVED_PORTS='scan_out*' $(LAYOUT) $(EXPORT_LAYOUT) > $(TILE_BUILD)/$*_export.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/$*_export.log; exit 1; }

# equivalence of a stage's netlist with the RTL, scan held off
equivalence-tile: $(TILE_BUILD)/equivalence_3_place.pass

$(TILE_BUILD)/equivalence_%.pass: EQ_TOP = cpr_tile
$(TILE_BUILD)/equivalence_%.pass: EQ_DIR = $(TILE_BUILD)/equivalence_$*
$(TILE_BUILD)/equivalence_%.pass: EQ_SOURCES = $(TILE_RTL)
$(TILE_BUILD)/equivalence_%.pass: EQ_NETLIST = $(TILE_BUILD)/$*_eq.v
$(TILE_BUILD)/equivalence_%.pass: EQ_LIBS = $(SS_LIBS)
$(TILE_BUILD)/equivalence_%.pass: EQ_REMOVED_PORTS = scan_out
$(TILE_BUILD)/equivalence_%.pass: EQ_CLOCKS = clk
$(TILE_BUILD)/equivalence_%.pass: EQ_CONSTANTS = scan_en: 0
$(TILE_BUILD)/equivalence_%.pass: EQ_HINTS = $(TILE_BUILD)/synth/stages
$(TILE_BUILD)/equivalence_%.pass: $(TILE_BUILD)/%_eq.v $(TILE_RTL)
	$(EQUIVALENCE)
	touch $@

# floorplan and scan rules
check-floorplan-tile: $(TILE_BUILD)/check_floorplan.txt

$(TILE_BUILD)/settings.txt: flow/tile/config.mk $(TILE_BUILD)/floorplan.mk
	$(ORFS_TILE) -s print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER > $@

$(TILE_BUILD)/check_floorplan.txt: flow/check_floorplan.py flow/tile/floorplan_rules.toml \
  $(TILE_BUILD)/2_floorplan.def $(TILE_BUILD)/3_3_place_gp.def $(TILE_BUILD)/settings.txt
	python3 flow/check_floorplan.py --rules flow/tile/floorplan_rules.toml \
	  --def floorplan=$(TILE_BUILD)/2_floorplan.def --def placed=$(TILE_BUILD)/3_3_place_gp.def \
	  $(addprefix --lef ,$(TECH_LEFS)) --settings $(TILE_BUILD)/settings.txt \
	  --chains $(TILE_BUILD)/scan_chains.json > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# CI: the flow through global placement, its checks and the equivalence of its netlist
TILE_MODE_SDCS := constraints/cpr_tile.flow.sdc constraints/cpr_tile.func.sdc constraints/cpr_tile.shift.sdc

ci-flow-tile: $(TILE_BUILD)/ci_checks.txt $(TILE_BUILD)/check_floorplan.txt \
  $(TILE_BUILD)/equivalence_3_3_place_gp.pass

$(TILE_BUILD)/ci_checks.txt: $(TILE_RESULTS)/3_3_place_gp.odb $(CI_CHECKS) $(TILE_MODE_SDCS)
	@status=0; for sdc in $(TILE_MODE_SDCS); do \
	  report=$(TILE_BUILD)/ci_$$(basename $$sdc .sdc).txt; \
	  LAYOUT_DB=$< LAYOUT_LIBS='$(SS_LIBS)' CI_SDC=$$sdc CI_REPORT=$$report \
	    $(LAYOUT) $(CI_CHECKS) > $$report.log 2>&1 || status=1; \
	  echo "$$sdc: $$(tail -1 $$report 2>/dev/null || echo 'no report')"; \
	  grep -h '^FAIL' $$report 2>/dev/null; \
	done; exit $$status
	cat $(foreach sdc,$(TILE_MODE_SDCS),$(TILE_BUILD)/ci_$(basename $(notdir $(sdc))).txt) > $@

# views of the routed tile for the top: LEF, and Liberty at SS and FF, each from a
# session of its own
TILE_VIEWS := $(TILE_BUILD)/views
abstract-tile: $(TILE_VIEWS)/cpr_tile.lef $(TILE_VIEWS)/cpr_tile_ss.lib $(TILE_VIEWS)/cpr_tile_tt.lib \
  $(TILE_VIEWS)/cpr_tile_ff.lib

$(TILE_VIEWS)/cpr_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(TILE_VIEWS)/cpr_tile.lef: $(TILE_RESULTS)/6_final.odb $(BLOCK_VIEW)
	mkdir -p $(TILE_VIEWS)
	LAYOUT_DB=$< VIEW_LEF=$@ $(TIMED) $@.log $(LAYOUT) $(BLOCK_VIEW) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(TILE_VIEWS)/cpr_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/cpr_tile.sdc $(BLOCK_VIEW)
	LAYOUT_DB=$< LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef LAYOUT_SDC=$(TILE_VIEWS)/cpr_tile.sdc \
	  VIEW_LIB=$@ VIEW_LIBRARY=cpr_tile_$* \
	  LAYOUT_LIBS='$(call CORNER_LIBS,$*,$(SS_LIBS),$(TT_LIBS),$(FF_LIBS))' \
	  $(TIMED) $@.log $(LAYOUT) $(BLOCK_VIEW) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# views of the tile under the layout tool's coupling model, at SS and FF, each from a session
# of its own: the top's layout and its crosstalk analysis read them, so that paths through the
# tile's pins carry the tile's own crosstalk behind the pin (method in the floorplan document)
TILE_XT_VIEWS := $(TILE_VIEWS)/cpr_tile_ss_xt.lib $(TILE_VIEWS)/cpr_tile_ff_xt.lib
abstract-tile: $(TILE_XT_VIEWS)

$(TILE_XT_VIEWS): $(TILE_VIEWS)/cpr_tile_%_xt.lib: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/cpr_tile.sdc \
  $(BLOCK_VIEW) $(LAYOUT_CROSSTALK_HOOK)
	LAYOUT_DB=$< LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef LAYOUT_SDC=$(TILE_VIEWS)/cpr_tile.sdc \
	  VIEW_LIB=$@ VIEW_LIBRARY=cpr_tile_$* VIEW_CROSSTALK_HOOK=$(LAYOUT_CROSSTALK_HOOK) \
	  LAYOUT_LIBS='$(call CORNER_LIBS,$*,$(SS_LIBS),$(TT_LIBS),$(FF_LIBS))' \
	  $(TIMED) $@.log $(LAYOUT) $(BLOCK_VIEW) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# hand-off of the routed tile: GDS, LEF, Liberty, netlist, parasitics at each corner, a
# stand-alone SDC of each mode and the list of spare cells
SPARE_LIST := flow/common/spare_list.py
TILE_SPARES := $(TILE_BUILD)/handoff/cpr_tile.spares.tsv
TILE_HANDOFF := $(TILE_VIEWS)/cpr_tile.gds $(TILE_VIEWS)/cpr_tile.v \
  $(foreach corner,ss tt ff,$(TILE_VIEWS)/cpr_tile_$(corner).spef) \
  $(TILE_VIEWS)/cpr_tile.func.sdc $(TILE_VIEWS)/cpr_tile.shift.sdc $(TILE_SPARES)
handoff-tile: abstract-tile $(TILE_HANDOFF)

$(TILE_SPARES): $(TILE_BUILD)/final.def $(SPARE_LIST)
	mkdir -p $(dir $@)
	python3 $(SPARE_LIST) --def $< --out $@

$(TILE_VIEWS)/cpr_tile.gds: $(TILE_BUILD)/final.gds
	mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/cpr_tile.v: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.v $@

# The kit has one set of extraction rules, so the three corners share one extraction.
$(TILE_VIEWS)/cpr_tile_%.spef: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.spef $@

# mean clock arrival at the registers, at the corners that bound the port budgets
CLOCK_MEANS := flow/common/clock_means.tcl
$(TILE_BUILD)/clock_means_%.txt: $(TILE_RESULTS)/6_final.odb $(TILE_SDC) $(CLOCK_MEANS)
	LAYOUT_DB=$< LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef LAYOUT_SDC=$(TILE_SDC) MEANS_FILE=$@ \
	  MEANS_CLOCKS=clk LAYOUT_LIBS='$(call CORNER_LIBS,$*,$(SS_LIBS),$(TT_LIBS),$(FF_LIBS))' \
	  $(LAYOUT) $(CLOCK_MEANS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

HANDOFF_SDC := flow/common/handoff_sdc.py
$(TILE_VIEWS)/cpr_tile.%.sdc: constraints/cpr_tile.%.sdc $(TILE_BUILD)/clock_means_ss.txt \
  $(TILE_BUILD)/clock_means_ff.txt $(HANDOFF_SDC)
	mkdir -p $(TILE_VIEWS)
	python3 $(HANDOFF_SDC) --sdc $< --slow $(TILE_BUILD)/clock_means_ss.txt \
	  --fast $(TILE_BUILD)/clock_means_ff.txt --out $@

# constraints and taps of the placed tile, before routing
SIGNOFF ?= signoff
TILE_EARLY_DEF := $(TILE_BUILD)/3_place.def

early-tile: $(TILE_EARLY_DEF)
	$(SIGNOFF) run signoff/cpr_tile.toml --early $(TILE_EARLY_DEF)
