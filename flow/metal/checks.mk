# a metal-only fix of the top: the held-mask routing, the taken-spares record and the layout digest
# on small hand-made layouts (the tech LEF is the kit's), and the digest of the released top
.PHONY: metal-test chains-test top-digest check-top-digest

metal-test:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) -m pytest -q tests/test_metal.py

# the chain tracing of the hand-off's chain table on a small hand-made layout
chains-test: FLOW_THREADS = 1
chains-test:
	FLOW_HOME=$(FLOW_HOME) CHAINS_LAYOUT="$(LAYOUT)" $(PYTHON) -m pytest -q tests/test_chains.py

# A fix starts from the released top as make rebuilds it, and only if the rebuild equals the
# digest written from the release build.
LAYOUT_DIGEST := signoff/layout_digest.py
TOP_DIGEST := signoff/cpr_top_2.1.digest
TOP_DIGEST_LABEL ?= released top of release 2.1

top-digest: $(TOP_BUILD)/final.def $(LAYOUT_DIGEST)
	python3 $(LAYOUT_DIGEST) write --def $< --lef $(firstword $(TECH_LEFS)) --out $(TOP_DIGEST) \
	  --label "$(TOP_DIGEST_LABEL)"

check-top-digest: $(TOP_BUILD)/final.def $(TOP_DIGEST) $(LAYOUT_DIGEST)
	python3 $(LAYOUT_DIGEST) compare --def $< --lef $(firstword $(TECH_LEFS)) --digest $(TOP_DIGEST)
