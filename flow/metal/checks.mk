# the metal revision's own checks on a small hand-made layout; the tech LEF is the kit's
.PHONY: metal-test

metal-test:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) -m pytest -q tests/test_metal.py
