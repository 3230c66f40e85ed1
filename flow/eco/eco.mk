# release 1.2 ECO of the routed top: the patches in eco/ applied to a copy of the sources,
# the patched top synthesized, and a scripted round on the base top's routed database.
# Needs tools/tools.mk, flow/flow.mk and flow/top/top.mk.

ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_NETLIST := $(ECO_BUILD)/synth/cpr_top.v
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_LEFS := $(TECH_LEFS) $(TILE_LEF) $(ASAP7_LEFS)/fakeregfile_128x64.lef
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
ECO_FLOW := $(CURDIR)/flow/eco
# setup slack that repairs of the new logic aim at, in ps
ECO_SETUP_MARGIN := 10
# how far start gates may shift to make room for new cells beside their logic (sites)
ECO_MAX_DISPLACEMENT := 20
# new registers that share a leaf buffer of their own: reach from the group's first one (um)
# and most registers; the x3 leaves of the base clock twelve flops within about 7 um
ECO_CLOCK_LEAF_REACH := 10
ECO_CLOCK_LEAF_LOAD := 8

.PHONY: eco-src synth-eco final-eco image-eco

# the sources of release 1.2: a copy of the released ones with the patches applied
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) $(ECO_FLOW)/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/applied

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): SYNTH_TOP = cpr_top
$(ECO_NETLIST): SYNTH_OUT = $(ECO_BUILD)/synth
$(ECO_NETLIST): SYNTH_SOURCES = $(ECO_RTL)
$(ECO_NETLIST): SYNTH_SDC = $(TOP_SDC)
$(ECO_NETLIST): SYNTH_LIBS = $(SS_LIBS) $(TOP_SRAM_VIEW) $(TILE_SS_LIB)
$(ECO_NETLIST): SYNTH_BLACKBOXES = cpr_tile
$(ECO_NETLIST): FLOW_THREADS = $(TOP_THREADS)
$(ECO_NETLIST): $(ECO_SRC)/applied $(TOP_SDC) $(TOP_SRAM_VIEW) $(TILE_SS_LIB) tools/synth.tcl
	$(SYNTHESIZE)

# registers' masters and chain order of the base top
$(ECO_BUILD)/base/masters.txt: FLOW_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/base/masters.txt: $(TOP_RESULTS)/6_final.odb $(ECO_FLOW)/base_masters.tcl
	mkdir -p $(dir $@)
	LAYOUT_DB=$< ECO_BASE_MASTERS=$@ $(LAYOUT) $(ECO_FLOW)/base_masters.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# spare cells of the base top, with their places and connections
$(ECO_BUILD)/base/spares.txt: FLOW_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/base/spares.txt: $(TOP_RESULTS)/6_final.odb $(ECO_FLOW)/base_spares.tcl $(ECO_FLOW)/spares.tcl
	mkdir -p $(dir $@)
	LAYOUT_DB=$< ECO_BASE_SPARES=$@ $(LAYOUT) $(ECO_FLOW)/base_spares.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(ECO_BUILD)/base/chains.txt: $(TOP_BUILD)/scan_chains.json $(ECO_FLOW)/chain_table.py
	mkdir -p $(dir $@)
	python3 $(ECO_FLOW)/chain_table.py --chains $< --out $@

# the patched netlist with the base's scan flops and chains
$(ECO_BUILD)/target.v: FLOW_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/target.v: $(ECO_NETLIST) $(ECO_BUILD)/base/masters.txt $(ECO_BUILD)/base/chains.txt \
  $(ECO_BUILD)/base/spares.txt $(ECO_FLOW)/target.tcl
	LAYOUT_LIBS='$(TOP_SS_LIBS)' LAYOUT_LEFS='$(ECO_LEFS)' ECO_SYNTH_NETLIST=$(ECO_NETLIST) \
	  ECO_BASE_MASTERS=$(ECO_BUILD)/base/masters.txt ECO_BASE_CHAINS=$(ECO_BUILD)/base/chains.txt \
	  ECO_BASE_SPARES=$(ECO_BUILD)/base/spares.txt \
	  ECO_TARGET_NETLIST=$@ $(LAYOUT) $(ECO_FLOW)/target.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E 'FLW-093[05]' $@.log | cut -c1-200

# the ECO round on the routed base
$(ECO_RESULTS)/6_1_fill.odb: FLOW_THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_BUILD)/target.v $(ECO_BUILD)/base/chains.txt \
  $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/stitch_new.tcl $(ECO_FLOW)/clock_leaves.tcl $(ECO_FLOW)/spares.tcl \
  $(ECO_FLOW)/spare_check.py $(ECO_NETLIST_HOOK) $(LAYOUT_CROSSTALK_HOOK)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	ECO_FLOW=$(ECO_FLOW) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_TARGET_NETLIST=$(abspath $(ECO_BUILD)/target.v) \
	  ECO_BASE_CHAINS=$(abspath $(ECO_BUILD)/base/chains.txt) ECO_CHAIN_FILE=$(abspath $(ECO_BUILD)/scan_chains.json) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) \
	  ECO_CLOCK_LEAF_REACH=$(ECO_CLOCK_LEAF_REACH) ECO_CLOCK_LEAF_LOAD=$(ECO_CLOCK_LEAF_LOAD) ECO_CHANGES=$(abspath $(ECO_BUILD)/changes.txt) \
	  ECO_SPARES_START=$(abspath $(ECO_BUILD)/spares_start.txt) ECO_SPARES_RESULT=$(abspath $(ECO_BUILD)/spares_result.txt) \
	  $(TIMED) $(ECO_BUILD)/eco.log.time $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	test -f $@
	grep -h '^PASS spares' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/scan_chains.json: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: FLOW_THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb flow/top/final_rc.tcl
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(ECO_ORFS) do-gds

# final database, DEF and GDS of the ECO top, its timing at both corners and its clock slew
final-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final_timing.txt $(ECO_BUILD)/clock_slew.txt

$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_BUILD)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

$(ECO_BUILD)/final_timing.txt: TIMING_DB = $(ECO_RESULTS)/6_final.odb
$(ECO_BUILD)/final_timing.txt: TIMING_PARASITICS = extraction
$(ECO_BUILD)/final_timing.txt: FLOW_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/final_timing.txt: $(ECO_RESULTS)/6_final.odb $(TIMING_REPORT)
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
	mv $@.tmp $@

# slew at every clock pin of the base and the ECO top at TT on a fresh extraction, as sign-off
# reads its clock slew figure (register clock pins, macros aside)
.PHONY: eco-clock-slew
eco-clock-slew: $(ECO_BUILD)/clock_slew.txt

$(ECO_BUILD)/clock_slew.txt: FLOW_THREADS = $(TOP_THREADS)
$(ECO_BUILD)/clock_slew.txt: $(ECO_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb $(ECO_FLOW)/clock_slew.tcl \
  $(call TOP_TILE_LIB,tt) $(TOP_SRAM_VIEW)
	@rm -f $@ $@.tmp
	@for level in base eco; do \
	  LAYOUT_DB=$(TOP_BUILD)/orfs/results/asap7/cpr_top/$$level/6_final.odb LAYOUT_SDC=constraints/cpr_top.func.sdc \
	    LAYOUT_LIBS='$(TT_LIBS) $(call TOP_TILE_LIB,tt) $(TOP_SRAM_VIEW)' SLEW_REPORT=$(ECO_BUILD)/clock_slew_$$level.txt \
	    SLEW_WORST=40 $(LAYOUT) $(ECO_FLOW)/clock_slew.tcl > $(ECO_BUILD)/clock_slew_$$level.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/clock_slew_$$level.log; exit 1; }; \
	done
	@base=$$(awk 'NR == 1 { print $$2 }' $(ECO_BUILD)/clock_slew_base.txt); \
	eco=$$(awk 'NR == 1 { print $$2 }' $(ECO_BUILD)/clock_slew_eco.txt); \
	{ echo "clock slew at TT: base $$base ps, ECO $$eco ps, rise $$(awk "BEGIN { printf \"%.1f\", $$eco - $$base }") ps"; \
	  echo; echo "base"; cat $(ECO_BUILD)/clock_slew_base.txt; echo; echo "ECO"; cat $(ECO_BUILD)/clock_slew_eco.txt; } > $@.tmp
	@head -1 $@.tmp
	@mv $@.tmp $@

# the frozen check's exceptions, from the ECO round's record; the committed table must be the
# one that the build gives
ECO_FROZEN := signoff/cpr_top_eco.frozen.toml
.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_RESULTS)/6_1_fill.odb $(ECO_FLOW)/frozen_table.py
	python3 $(ECO_FLOW)/frozen_table.py --changes $(ECO_BUILD)/changes.txt --start $(TOP_BUILD)/final.def \
	  --spares $(ECO_BUILD)/spares_result.txt --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_RESULTS)/6_1_fill.odb $(ECO_FLOW)/frozen_table.py
	python3 $(ECO_FLOW)/frozen_table.py --changes $(ECO_BUILD)/changes.txt --start $(TOP_BUILD)/final.def \
	  --spares $(ECO_BUILD)/spares_result.txt --out $(ECO_BUILD)/frozen.toml
	diff -q $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml

# picture of the routed ECO top for the documents
image-eco: doc/images/cpr_top_eco.png

doc/images/cpr_top_eco.png: $(ECO_BUILD)/final.def $(LAYOUT_IMAGE) $(TILE_LEF)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TECH_LEFS) $(TILE_LEF) $(ASAP7_LEFS)/fakeregfile_128x64.lef' \
	  IMAGE_DEF=$< IMAGE_WIDTH=600 IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash $(LAYOUT_IMAGE) > $(ECO_BUILD)/image.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/image.log; exit 1; }

# the patched model's tests, and its study of false slips at low SNR, which writes
# eco/false_slips.txt (about 8 minutes on 8 cores)
.PHONY: eco-model-test false-slips

eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model/test_model.py

false-slips: $(ECO_SRC)/applied
	$(PYTHON) eco/false_slips.py --model $(ECO_SRC)/model > eco/false_slips.txt

# Two runs of the ECO bench that the sign-off's bench does not hold: the case "votes" of the
# patched model, which the twelve runs of the bench leave no room for, and WEAK through its
# wrap, 65,536 weak pilots (4.2 million cycles, about four minutes). Both run on the patched RTL
# from the patched copy, where the bench finds its cases.
ECO_EXTRA_RUNS := votes weak_wrap
.PHONY: check-eco-extra-runs

check-eco-extra-runs: $(ECO_SRC)/applied
	@cd $(ECO_SRC) && $(PYTHON) model/cpr_stimulus.py --case votes --out tests/cases > /dev/null
	@mkdir -p $(ECO_BUILD)/extra_runs
	@$(PYTHON) $(CHECKS_DIR)/cell_models.py --kit $(CELL_MODEL_DIR) --out $(ECO_BUILD)/extra_runs/cells.v \
	  $(ECO_RTL) > /dev/null
	@{ echo $(CURDIR)/$(ECO_BUILD)/extra_runs/cells.v; ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v; \
	  for file in $(ECO_RTL) $(SRAM_MODEL) $(ECO_SRC)/tb/cpr_top_tb.sv; do echo $(CURDIR)/$$file; done; } \
	  > $(ECO_BUILD)/extra_runs/files.f
	@failed=0; for run in $(ECO_EXTRA_RUNS); do \
	  (cd $(ECO_SRC) && $(CURDIR)/$(SIMULATE_RUN) $(abspath $(ECO_BUILD))/extra_runs/files.f cpr_top_tb \
	    +test=$$run) > $(ECO_BUILD)/extra_runs/$$run.log 2>&1; \
	  if grep -q 'BENCH PASS' $(ECO_BUILD)/extra_runs/$$run.log; then \
	    echo "PASS ECO bench +test=$$run: $$(grep summary: $(ECO_BUILD)/extra_runs/$$run.log)"; \
	  else tail -5 $(ECO_BUILD)/extra_runs/$$run.log; echo "FAIL ECO bench +test=$$run"; failed=1; fi; \
	done; exit $$failed
