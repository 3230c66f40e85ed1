# release 1.5: a metal-only revision of the released (1.2 ECO) top, made with its spare cells.
# Needs tools/tools.mk, flow/flow.mk, flow/top/top.mk and flow/eco/eco.mk.

METAL_BUILD ?= build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)
METAL_RTL = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TOP_RTL))

.PHONY: metal-src metal-model-test

# the sources of release 1.5: the release 1.2 copy with the metal revision's patches on top
metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(ECO_SRC)/applied $(METAL_PATCHES) flow/metal/metal.mk
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(METAL_RTL): $(METAL_SRC)/applied

metal-model-test: $(METAL_SRC)/applied
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q model/test_model.py

# The round starts from the released 1.4 top as make rebuilds it, and only if the rebuild is
# the released one (signoff/cpr_top_eco_1.4.digest, from the 1.4 release build).
METAL_FLOW := flow/metal
METAL_ORFS = $(TOP_ORFS) FLOW_VARIANT=metal
METAL_DIGEST := signoff/cpr_top_eco_1.4.digest
LAYOUT_DIGEST := signoff/layout_digest.py
METAL_LEFS := $(TECH_LEFS) $(TILE_LEF) $(ASAP7_LEFS)/fakeregfile_128x64.lef
# the changed nets are routed on M2 to M5; M6 to M9 hold the supplies, the corridor's
# crossings and the star's long wires, and stay as released
METAL_LAYERS := M2-M5
METAL_RING_CHAIN := scan_in[34]
METAL_TERM_LIBS = $(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(SS_LIBS))
METAL_NETLIST := $(METAL_BUILD)/synth/cpr_top.v

.PHONY: metal-start-check synth-metal final-metal image-metal

metal-start-check: $(METAL_BUILD)/start_check.txt

$(METAL_BUILD)/start_check.txt: $(ECO_BUILD)/final.def $(METAL_DIGEST) $(LAYOUT_DIGEST)
	mkdir -p $(dir $@)
	python3 $(LAYOUT_DIGEST) compare --def $< --lef $(firstword $(TECH_LEFS)) --digest $(METAL_DIGEST) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# the patched RTL's synthesis: equivalence's reference alone, no cell comes from it
synth-metal: $(METAL_NETLIST)

$(METAL_NETLIST): SYNTH_TOP = cpr_top
$(METAL_NETLIST): SYNTH_OUT = $(METAL_BUILD)/synth
$(METAL_NETLIST): SYNTH_SOURCES = $(METAL_RTL)
$(METAL_NETLIST): SYNTH_SDC = $(TOP_SDC)
$(METAL_NETLIST): SYNTH_LIBS = $(SS_LIBS) $(TOP_SRAM_VIEW) $(TILE_SS_LIB)
$(METAL_NETLIST): SYNTH_BLACKBOXES = cpr_tile
$(METAL_NETLIST): FLOW_THREADS = $(TOP_THREADS)
$(METAL_NETLIST): $(METAL_SRC)/applied $(TOP_SDC) $(TOP_SRAM_VIEW) $(TILE_SS_LIB) tools/synth.tcl
	$(SYNTHESIZE)

# nets of the released netlist that already compute the new logic's terms
$(METAL_BUILD)/terms.txt: $(METAL_BUILD)/start_check.txt $(ECO_RESULTS)/6_final.odb $(METAL_FLOW)/find_terms.py \
  $(METAL_FLOW)/terms.py
	python3 $(METAL_FLOW)/find_terms.py --netlist $(ECO_RESULTS)/6_final.v --liberty $(METAL_TERM_LIBS) \
	  --terms $(METAL_FLOW)/terms.py --out $@

$(METAL_BUILD)/base_chains.txt: $(ECO_BUILD)/scan_chains.json $(ECO_FLOW)/chain_table.py
	mkdir -p $(dir $@)
	python3 $(ECO_FLOW)/chain_table.py --chains $< --out $@

# the round's netlist edits on the released database
$(METAL_BUILD)/patched.def: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/patched.def: $(METAL_BUILD)/start_check.txt $(ECO_RESULTS)/6_final.odb $(METAL_BUILD)/terms.txt \
  $(METAL_BUILD)/base_chains.txt $(METAL_FLOW)/metal.tcl
	METAL_START_DB=$(ECO_RESULTS)/6_final.odb METAL_TERMS=$(METAL_BUILD)/terms.txt \
	  METAL_BASE_CHAINS=$(METAL_BUILD)/base_chains.txt METAL_RING_CHAIN='$(METAL_RING_CHAIN)' \
	  METAL_TAKEN_ROLES=$(METAL_BUILD)/taken_roles.tsv METAL_CHANGES=$(METAL_BUILD)/changes.txt \
	  METAL_PINS=$(METAL_BUILD)/pins.txt METAL_PATCHED_DEF=$@.tmp \
	  $(LAYOUT) $(METAL_FLOW)/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 || { tail -20 $(METAL_BUILD)/metal.log; exit 1; }
	grep -h 'FLW-10' $(METAL_BUILD)/metal.log | cut -c1-200
	mv $@.tmp $@

$(METAL_BUILD)/changes.txt $(METAL_BUILD)/taken_roles.tsv $(METAL_BUILD)/pins.txt: $(METAL_BUILD)/patched.def

# Held-mask routing in scratch sessions: first the nets that lost a pin, then each branch alone
# from the old pin nearest to its new pins (the next nearest where the router finds it walled
# in), every other net held as special wiring; each pass's wiring is spliced into the DEF.
$(METAL_BUILD)/spliced.def: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/spliced.def: $(METAL_BUILD)/patched.def $(METAL_FLOW)/held_mask.py $(METAL_FLOW)/held_route.py \
  $(METAL_FLOW)/route_violations.py $(METAL_FLOW)/route.tcl
	rm -rf $(METAL_BUILD)/route
	LAYOUT_LEFS='$(METAL_LEFS)' METAL_LAYERS=$(METAL_LAYERS) \
	  $(TIMED) $(METAL_BUILD)/route.log.time python3 $(METAL_FLOW)/held_route.py --patched $< \
	  --changes $(METAL_BUILD)/changes.txt --lef $(firstword $(TECH_LEFS)) --layout '$(LAYOUT)' \
	  --work $(METAL_BUILD)/route --out $@.tmp > $(METAL_BUILD)/route.log 2>&1 || { cat $(METAL_BUILD)/route.log; exit 1; }
	tail -1 $(METAL_BUILD)/route.log
	mv $@.tmp $@

# every unchanged net's wiring, the special nets, cells and pins against the start
$(METAL_BUILD)/unchanged.txt: $(METAL_BUILD)/spliced.def $(ECO_BUILD)/final.def $(LAYOUT_DIGEST)
	python3 $(LAYOUT_DIGEST) nets --start $(ECO_BUILD)/final.def --final $< --lef $(firstword $(TECH_LEFS)) \
	  --changed $(METAL_BUILD)/changes.txt --out $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(METAL_RESULTS)/6_1_fill.odb: FLOW_THREADS = $(TOP_THREADS)
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_BUILD)/spliced.def $(METAL_BUILD)/unchanged.txt $(METAL_FLOW)/to_db.tcl
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	LAYOUT_LEFS='$(METAL_LEFS)' METAL_FINAL_DEF=$< METAL_DB=$@.tmp LAYOUT_NOISE_HOOK=$(LAYOUT_NOISE_HOOK) \
	  $(LAYOUT) $(METAL_FLOW)/to_db.tcl > $(METAL_BUILD)/to_db.log 2>&1 || { tail -20 $(METAL_BUILD)/to_db.log; exit 1; }
	mv $@.tmp $@

$(METAL_RESULTS)/6_final.odb: FLOW_THREADS = $(TOP_THREADS)
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb flow/top/final_rc.tcl
	$(METAL_ORFS) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(METAL_ORFS) do-gds

final-metal: $(METAL_BUILD)/final.def $(METAL_BUILD)/final.gds $(METAL_BUILD)/final_timing.txt \
  $(METAL_BUILD)/clock_slew.txt $(METAL_BUILD)/pin_timing.txt $(METAL_BUILD)/scan_chains.json \
  $(METAL_BUILD)/spares_taken.tsv $(METAL_BUILD)/spare_delay.txt

$(METAL_BUILD)/final.def: $(METAL_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/6_final.def $@

$(METAL_BUILD)/final.gds: $(METAL_RESULTS)/6_final.gds
	cp $< $@

$(METAL_BUILD)/final_timing.txt: TIMING_DB = $(METAL_RESULTS)/6_final.odb
$(METAL_BUILD)/final_timing.txt: TIMING_PARASITICS = extraction
$(METAL_BUILD)/final_timing.txt: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/final_timing.txt: $(METAL_RESULTS)/6_final.odb $(TIMING_REPORT)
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

# hold at FF and setup at SS at the changed pins, in each mode, on the final extraction; the
# round's bar is the sign-off floors
METAL_PIN_HOLD_FLOOR := 5
METAL_PIN_SETUP_FLOOR := 10
$(METAL_BUILD)/pin_timing.txt: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/pin_timing.txt: $(METAL_RESULTS)/6_final.odb $(METAL_BUILD)/pins.txt $(METAL_FLOW)/pin_timing.tcl
	@rm -f $@.tmp
	@for mode in func shift; do for side in min max; do \
	  if [ $$side = min ]; then libs='$(TOP_FF_LIBS)'; corner=ff; else libs='$(TOP_SS_LIBS)'; corner=ss; fi; \
	  LAYOUT_DB=$(METAL_RESULTS)/6_final.odb LAYOUT_SPEF=$(METAL_RESULTS)/6_final.spef \
	    LAYOUT_SDC=constraints/cpr_top.$$mode.sdc LAYOUT_LIBS="$$libs" PIN_SIDE=$$side \
	    PIN_LIST="$$(cat $(METAL_BUILD)/pins.txt)" REPORT_FILE=$(METAL_BUILD)/pin_timing_$${mode}_$$side.txt \
	    $(LAYOUT) $(METAL_FLOW)/pin_timing.tcl > $(METAL_BUILD)/pin_timing_$${mode}_$$side.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/pin_timing_$${mode}_$$side.log; exit 1; }; \
	  sed "s/^/$$mode $$corner $$side /" $(METAL_BUILD)/pin_timing_$${mode}_$$side.txt >> $@.tmp; \
	done; done
	@cat $@.tmp
	@awk '$$4 == "worst" { floor = ($$3 == "min") ? $(METAL_PIN_HOLD_FLOOR) : $(METAL_PIN_SETUP_FLOOR); \
	  if ($$5 == "-inf" || $$5 + 0 < floor) bad = 1 } \
	  END { exit bad }' $@.tmp || { echo "FAIL pin timing: a changed pin misses its floor"; exit 1; }
	@mv $@.tmp $@

# the revised chain table, traced in the database
$(METAL_BUILD)/scan_chains.json: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/scan_chains.json: $(METAL_RESULTS)/6_final.odb $(METAL_BUILD)/base_chains.txt $(METAL_FLOW)/chains.tcl
	LAYOUT_DB=$< CHAIN_TABLE=$(METAL_BUILD)/base_chains.txt CHAIN_FILE=$@.tmp \
	  $(LAYOUT) $(METAL_FLOW)/chains.tcl > $(METAL_BUILD)/chains.log 2>&1 || { tail -20 $(METAL_BUILD)/chains.log; exit 1; }
	grep -h 'FLW-102' $(METAL_BUILD)/chains.log
	mv $@.tmp $@

# the record of the spares taken, with the wire of the nets that each drives
$(METAL_BUILD)/spares_taken.tsv: $(METAL_BUILD)/final.def $(METAL_BUILD)/taken_roles.tsv $(METAL_FLOW)/taken.py
	python3 $(METAL_FLOW)/taken.py --def $< --roles $(METAL_BUILD)/taken_roles.tsv --out $@.tmp
	mv $@.tmp $@
	cat $@

# picture of the routed metal revision for the documents
image-metal: doc/images/cpr_top_metal.png

doc/images/cpr_top_metal.png: $(METAL_BUILD)/final.def $(LAYOUT_IMAGE) $(TILE_LEF)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(METAL_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=600 IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_splash $(LAYOUT_IMAGE) > $(METAL_BUILD)/image.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/image.log; exit 1; }

# slew at every clock pin of the 1.4 released top and of the revision, at TT on a fresh
# extraction, as sign-off reads its clock slew figure
$(METAL_BUILD)/clock_slew.txt: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/clock_slew.txt: $(METAL_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(ECO_FLOW)/clock_slew.tcl \
  $(call TOP_TILE_LIB,tt) $(TOP_SRAM_VIEW)
	@rm -f $@ $@.tmp
	@for level in eco metal; do \
	  LAYOUT_DB=$(TOP_BUILD)/orfs/results/asap7/cpr_top/$$level/6_final.odb LAYOUT_SDC=constraints/cpr_top.func.sdc \
	    LAYOUT_LIBS='$(TT_LIBS) $(call TOP_TILE_LIB,tt) $(TOP_SRAM_VIEW)' SLEW_REPORT=$(METAL_BUILD)/clock_slew_$$level.txt \
	    SLEW_WORST=40 $(LAYOUT) $(ECO_FLOW)/clock_slew.tcl > $(METAL_BUILD)/clock_slew_$$level.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/clock_slew_$$level.log; exit 1; }; \
	done
	@start=$$(awk 'NR == 1 { print $$2 }' $(METAL_BUILD)/clock_slew_eco.txt); \
	revised=$$(awk 'NR == 1 { print $$2 }' $(METAL_BUILD)/clock_slew_metal.txt); \
	{ echo "clock slew at TT: 1.4 released top $$start ps, metal revision $$revised ps, rise $$(awk "BEGIN { printf \"%.1f\", $$revised - $$start }") ps"; \
	  echo; echo "1.4 released top"; cat $(METAL_BUILD)/clock_slew_eco.txt; echo; echo "metal revision"; \
	  cat $(METAL_BUILD)/clock_slew_metal.txt; } > $@.tmp
	@head -1 $@.tmp
	@mv $@.tmp $@

# each taken spare's load and delay at SS, against the floorplan document's derivation
$(METAL_BUILD)/spare_delay.txt: FLOW_THREADS = $(TOP_THREADS)
$(METAL_BUILD)/spare_delay.txt: $(METAL_RESULTS)/6_final.odb $(METAL_BUILD)/spares_taken.tsv $(METAL_FLOW)/spare_delay.tcl \
  $(METAL_FLOW)/spare_delay.py
	LAYOUT_DB=$< LAYOUT_SPEF=$(METAL_RESULTS)/6_final.spef LAYOUT_SDC=constraints/cpr_top.func.sdc \
	  LAYOUT_LIBS='$(TOP_SS_LIBS)' METAL_TAKEN=$(METAL_BUILD)/spares_taken.tsv \
	  $(LAYOUT) $(METAL_FLOW)/spare_delay.tcl > $(METAL_BUILD)/spare_delay.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/spare_delay.log; exit 1; }
	python3 $(METAL_FLOW)/spare_delay.py $(METAL_BUILD)/spare_delay.log > $@.tmp
	mv $@.tmp $@
	cat $@

include flow/metal/function.mk
