# Khadi-CPR build: model and cases, sign-off of both levels, and the flow of each level

PYTHON ?= python3
SIGNOFF ?= signoff
# cores of each sign-off run
SIGNOFF_JOBS ?= 8

.PHONY: all cases model-test floorplan-check-test eco-test spare-list-test bench early check signoff clean

all: final-tile final-top final-eco final-metal handoff

include tools/tools.mk
include flow/flow.mk
include flow/top/top.mk
include flow/eco/eco.mk
include flow/metal/metal.mk
include flow/metal/checks.mk
include flow/checks.mk

# reference model and generated test cases
cases:
	$(PYTHON) model/cpr_stimulus.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# testbenches on the RTL with their coverage and mutants
# (the benches of the release 1.2 and 1.5 tops, patched copies of the 1.1 bench, run on their patched RTL)
bench: eco-src $(METAL_SRC)/cases
	$(SIGNOFF) run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpr_tile
	$(SIGNOFF) run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpr_top
	$(SIGNOFF) run signoff/cpr_top_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci/cpr_top_eco
	$(SIGNOFF) run signoff/cpr_top_metal.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci/cpr_top_metal

# constraints and taps of both levels before routing; the top is placed on the routed
# tile's views
early: early-tile abstract-tile early-top bump-map-check

# what every landing runs
check: model-test eco-model-test metal-model-test floorplan-check-test eco-test spare-list-test metal-test \
  checks-test bench ci-flow-tile early

floorplan-check-test:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# the ECO's frozen table generator on good and bad records
eco-test:
	$(PYTHON) -m pytest -q tests/test_eco.py

# the hand-off's spare list on good and bad DEF excerpts
spare-list-test:
	$(PYTHON) -m pytest -q tests/test_spare_list.py

# every level to GDS, the 1.2 ECO of the top on the base top's routed database and the 1.5 metal
# revision on the ECO's, the whole sign-off of the tile, the base top, the ECO top and the
# released (metal) top, then the project's own checks on the released top
# (SIGNOFF_ARGS=--record renews runs/signoff.csv, SIGNOFF_ARGS=--release applies the release bars)
signoff: final-tile final-top final-eco final-metal synth-metal $(METAL_SRC)/cases handoff image-tile image-top \
  image-eco image-metal
	$(MAKE) eco-frozen-check
	$(SIGNOFF) run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/cpr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/cpr_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/cpr_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) signoff-checks

clean:
	rm -rf build/*
