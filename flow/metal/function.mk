# release 1.5 function: the patched model's tests and cases, and the metal bench

METAL_CASES := commit_refused refused_resets
METAL_CASE_FILES := $(wildcard tests/cases/metal/*/*)

.PHONY: metal-cases

# The 1.2 copy takes tests/cases when the 1.2 patches change, so it may predate the
# committed 1.5 cases; the copy of release 1.5 takes them from the checkout instead.
$(METAL_SRC)/cases: $(METAL_SRC)/applied $(METAL_CASE_FILES)
	rm -rf $(METAL_SRC)/tests/cases/metal
	cp -r tests/cases/metal $(METAL_SRC)/tests/cases/
	touch $@

metal-model-test: $(METAL_SRC)/cases

# write the release 1.5 cases again from the patched model into the checkout
metal-cases: $(METAL_SRC)/applied
	cd $(METAL_SRC) && $(PYTHON) model/cpr_stimulus.py $(addprefix --case ,$(METAL_CASES)) --out $(CURDIR)/tests/cases
