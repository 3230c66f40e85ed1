# Khadi-CPR build: model and cases, sign-off of both levels, and the flow of each level

PYTHON ?= python3
SIGNOFF ?= signoff
# cores of each sign-off run
SIGNOFF_JOBS ?= 8

.PHONY: all cases model-test false-slips floorplan-check-test spare-list-test bench early check signoff clean

all: final-tile final-top handoff

include tools/tools.mk
include flow/flow.mk
include flow/top/top.mk
include flow/top/compare.mk
include flow/metal/checks.mk
include flow/checks.mk

# reference model and generated test cases
cases:
	$(PYTHON) model/cpr_stimulus.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# false quadrant slips against VOTES over 3,000 pilot periods a setting (about 8 minutes on 8 cores)
false-slips:
	$(PYTHON) model/false_slips.py > model/false_slips.txt

# testbenches on the RTL with their coverage and mutants
bench:
	$(SIGNOFF) run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpr_tile
	$(SIGNOFF) run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpr_top

# constraints and taps of both levels before routing; the top is placed on the routed
# tile's views
early: early-tile abstract-tile early-top bump-map-check

# what every landing runs
check: model-test floorplan-check-test spare-list-test metal-test chains-test release-compare-test checks-test bench \
  ci-flow-tile early

floorplan-check-test:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# the hand-off's spare list on good and bad DEF excerpts
spare-list-test:
	$(PYTHON) -m pytest -q tests/test_spare_list.py

# every level to GDS, the whole sign-off of the tile and the top, then the project's own checks
# (SIGNOFF_ARGS=--record renews runs/signoff.csv, SIGNOFF_ARGS=--release applies the release bars)
signoff: final-tile final-top handoff image-tile image-top
	$(SIGNOFF) run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/cpr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) signoff-checks

clean:
	rm -rf build/*
