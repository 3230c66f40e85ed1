# the top against the released top of the last release, and the tile against the released tile
.PHONY: release-compare-reference check-release-compare release-compare-test

RELEASE_COMPARE := flow/top/release_compare.py
RELEASE_REFERENCE_VERSION := 2.0
RELEASE_REFERENCE_COMMIT := e484ccd
RELEASE_LABEL := the release $(RELEASE_REFERENCE_VERSION) build (commit $(RELEASE_REFERENCE_COMMIT))
RELEASE_TOP_REFERENCE := signoff/cpr_top_$(RELEASE_REFERENCE_VERSION).reference
RELEASE_TILE_REFERENCE := signoff/cpr_tile_$(RELEASE_REFERENCE_VERSION).reference
RELEASE_COMPARE_RULES := flow/top/floorplan_rules.toml
# differences beyond the tolerances that release 2.1 states, each with its reason
RELEASE_STATED := signoff/cpr_top_2.1_against_$(RELEASE_REFERENCE_VERSION).toml

# A shift of the mean clock arrival that the chip's tree does not follow is skew against the
# neighbours, and the hold uncertainty of 8 ps is what covers it. A port arc moves with the clock
# of its port register, which the skew goal keeps within 22 ps of the mean. A clock's minimum
# period may grow by the margin that release 2.0 left below the period less the setup
# uncertainty at SS: 785.5 ps against 888.8 - 27 ps for clk, 929.6 ps against 10000 - 27 ps
# for ring_clk.
RELEASE_CLOCK_TOLERANCE_PS ?= 8
RELEASE_ARC_TOLERANCE_PS ?= 22
RELEASE_PERIOD_TOLERANCE_PS ?= clk=76 ring_clk=9000

# abstract, Liberty views at SS and FF and clock means of a top: $(1) views, $(2) means
RELEASE_TOP_INPUTS = --rules $(RELEASE_COMPARE_RULES) --lef $(1)/cpr_top.lef \
  $(foreach corner,ss ff,--liberty $(corner)=$(1)/cpr_top_$(corner).lib \
  --means $(corner)=$(2)/clock_means_$(corner).txt)

# both references from a release build: make release-compare-reference RELEASE_REFERENCE_BUILD=/path/to/build
release-compare-reference:
	@test -n "$(RELEASE_REFERENCE_BUILD)" || { echo "FAIL: RELEASE_REFERENCE_BUILD names no build"; exit 1; }
	$(PYTHON) $(RELEASE_COMPARE) write --label "$(RELEASE_LABEL)" --out $(RELEASE_TOP_REFERENCE) \
	  $(call RELEASE_TOP_INPUTS,$(RELEASE_REFERENCE_BUILD)/top/views,$(RELEASE_REFERENCE_BUILD)/top)
	$(PYTHON) $(RELEASE_COMPARE) tile-write --label "$(RELEASE_LABEL)" --out $(RELEASE_TILE_REFERENCE) \
	  --def $(RELEASE_REFERENCE_BUILD)/tile/final.def --gds $(RELEASE_REFERENCE_BUILD)/tile/final.gds

# The report keeps every difference. The log shows the summary table, the verdicts and the
# first faults.
check-release-compare:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	$(PYTHON) $(RELEASE_COMPARE) compare --reference $(RELEASE_TOP_REFERENCE) \
	  --arc-tolerance-ps $(RELEASE_ARC_TOLERANCE_PS) --clock-tolerance-ps $(RELEASE_CLOCK_TOLERANCE_PS) \
	  $(addprefix --period-tolerance-ps ,$(RELEASE_PERIOD_TOLERANCE_PS)) $(addprefix --stated ,$(RELEASE_STATED)) \
	  $(call RELEASE_TOP_INPUTS,$(TOP_VIEWS),$(TOP_BUILD)) \
	  > $(CHECKS_BUILD)/release_compare.txt || failed=1; \
	$(PYTHON) $(RELEASE_COMPARE) tile-compare --reference $(RELEASE_TILE_REFERENCE) \
	  --def $(TILE_BUILD)/final.def --gds $(TILE_BUILD)/final.gds >> $(CHECKS_BUILD)/release_compare.txt || failed=1; \
	awk '/^difference /{ next } /^fault / { if (++faults <= 20) print; next } { print }' \
	  $(CHECKS_BUILD)/release_compare.txt; \
	exit $$failed

release-compare-test:
	$(PYTHON) -m pytest -q tests/test_release_compare.py
