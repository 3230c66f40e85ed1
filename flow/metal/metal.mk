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
include flow/metal/function.mk
