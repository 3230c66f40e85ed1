# the project's own sign-off checks, included after flow/flow.mk and flow/top/top.mk
include tools/simulation.mk

PYTHON ?= python3

CHECKS_BUILD := $(BUILD_DIR)/checks
CHECKS_DIR := flow/checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL := models/fakeregfile_128x64.sv
SIGNOFF_OUT := build/signoff

# final netlists of both levels; the top's chain table is the one traced in its database
CHECK_TILE_NETLIST := $(TILE_VIEWS)/cpr_tile.v
CHECK_TILE_CHAINS := $(TILE_BUILD)/scan_chains.json
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_TOP_DEF := $(TOP_BUILD)/final.def
CHECK_TOP_CHAINS := $(TOP_CHAINS_TRACED)
CHECK_TOP_DESIGN := designs/cpr_top.json
CHECK_TOP_RESET_BENCH := tb/cpr_top_reset_tb.sv
CHECK_TOP_SIGNOFF := cpr_top

PROJECT_CHECKS := check-scan-tile check-scan-top check-reset-top-rtl check-reset-tile-rtl \
  check-reset-tile-netlist check-reset-top-netlist check-vt-tile check-vt-top check-clock-skew \
  check-flat-timing check-sram-power check-views-tile check-views-top check-long-runs \
  check-crosstalk check-floorplan-top-routed check-power-groups check-release-compare

.PHONY: signoff-checks checks-test $(PROJECT_CHECKS)

# every check runs, and the target fails if one of them failed
signoff-checks:
	@failed=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "$$failed of $(words $(PROJECT_CHECKS)) project checks failed"; exit 1; fi

# each check on a small good input and on bad ones
checks-test:
	CHECKS_SIMULATE="$(SIMULATE_RUN)" CHECKS_LAYOUT="$(LAYOUT)" $(PYTHON) -m pytest -q tests/test_signoff_checks.py

# scan shift through every chain
check-scan-tile:
	@$(PYTHON) $(CHECKS_DIR)/scan_shift.py --label "scan shift cpr_tile" --top cpr_tile \
	  --netlist $(CHECK_TILE_NETLIST) --chains $(CHECK_TILE_CHAINS) --kit $(CELL_MODEL_DIR) \
	  --simulator "$(SIMULATE_RUN)" --work $(CHECKS_BUILD)/scan_tile

check-scan-top:
	@$(PYTHON) $(CHECKS_DIR)/scan_shift.py --label "scan shift cpr_top" --top cpr_top \
	  --require $(CHECK_TOP_DEF) --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	  --chains $(CHECK_TOP_CHAINS) --tile-chains $(CHECK_TILE_CHAINS) --tiles 8 --source $(SRAM_MODEL) \
	  --kit $(CELL_MODEL_DIR) --simulator "$(SIMULATE_RUN)" --work $(CHECKS_BUILD)/scan_top

# four-state reset, from an unknown start
RESET_ARGS = --kit $(CELL_MODEL_DIR) --simulator "$(SIMULATE_RUN)"

check-reset-top-rtl:
	@$(PYTHON) $(CHECKS_DIR)/reset_x.py --label "reset cpr_top RTL" --design $(CHECK_TOP_DESIGN) \
	  --source $(SRAM_MODEL) --bench $(CHECK_TOP_RESET_BENCH) --top cpr_top_reset_tb $(RESET_ARGS) \
	  --work $(CHECKS_BUILD)/reset_top_rtl

check-reset-tile-rtl:
	@$(PYTHON) $(CHECKS_DIR)/reset_x.py --label "reset cpr_tile RTL" --design designs/cpr_tile.json \
	  --bench tb/cpr_tile_reset_tb.sv --top cpr_tile_reset_tb $(RESET_ARGS) --work $(CHECKS_BUILD)/reset_tile_rtl

check-reset-tile-netlist:
	@$(PYTHON) $(CHECKS_DIR)/reset_x.py --label "reset cpr_tile netlist" --package rtl/cpr_pkg.sv \
	  --netlist $(CHECK_TILE_NETLIST) --bench tb/cpr_tile_reset_tb.sv --top cpr_tile_reset_tb $(RESET_ARGS) \
	  --work $(CHECKS_BUILD)/reset_tile_netlist

check-reset-top-netlist:
	@$(PYTHON) $(CHECKS_DIR)/reset_x.py --label "reset cpr_top netlist" --package rtl/cpr_pkg.sv \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) --source $(SRAM_MODEL) \
	  --bench $(CHECK_TOP_RESET_BENCH) --top cpr_top_reset_tb $(RESET_ARGS) --work $(CHECKS_BUILD)/reset_top_netlist

# Vt mix of each level
check-vt-tile:
	@$(PYTHON) $(CHECKS_DIR)/vt_mix.py --label "vt mix cpr_tile" --netlist $(CHECK_TILE_NETLIST) --top cpr_tile \
	  --max-pct $(SLVT_MAX_PCT)

check-vt-top:
	@$(PYTHON) $(CHECKS_DIR)/vt_mix.py --label "vt mix cpr_top" --netlist $(CHECK_TOP_NETLIST) --top cpr_top \
	  --macro cpr_tile --macro fakeregfile_128x64 --max-pct $(SLVT_MAX_PCT)

# both levels linked flat, from the netlists and parasitics of their sign-off runs
FLAT_ARGS = --layout "$(LAYOUT)" --top cpr_top --level $(SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF) --block $(SIGNOFF_OUT)/cpr_tile \
  --blocks 8 --ss-libs $(SS_LIBS) $(TOP_SRAM_VIEW) --ff-libs $(FF_LIBS) $(TOP_SRAM_VIEW)

# release 2.0 goals: skew over all flops and the port registers' distance from the mean arrival
SKEW_GOAL_PS := 45
PORT_GOAL_PS := 22

check-clock-skew:
	@$(PYTHON) $(CHECKS_DIR)/flat_sessions.py --label "clock skew across the levels" --check skew $(FLAT_ARGS) \
	  --skew-goal $(SKEW_GOAL_PS) --port-goal $(PORT_GOAL_PS) \
	  --sdc func=constraints/cpr_top.func.sdc --work $(CHECKS_BUILD)/clock_skew

check-flat-timing:
	@$(PYTHON) $(CHECKS_DIR)/flat_sessions.py --label "flat timing" --check timing $(FLAT_ARGS) \
	  --setup-floor 10 --hold-floor 5 \
	  --sdc func=constraints/cpr_top.func.sdc --sdc shift=constraints/cpr_top.shift.sdc \
	  --work $(CHECKS_BUILD)/flat_timing

# power of each SRAM and tile in the top's sign-off run
check-sram-power:
	@$(PYTHON) $(CHECKS_DIR)/sram_power.py --label "power per SRAM and tile" \
	  --instances $(SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/report.json \
	  --block-report $(SIGNOFF_OUT)/cpr_tile/report.json --config signoff/$(CHECK_TOP_SIGNOFF).toml

# hand-off views of each level against its flat timing at every corner and its final DEF
VIEW_ARGS = --layout "$(LAYOUT)" --slew 20 --load 10 --tolerance 5

check-views-tile:
	@$(PYTHON) $(CHECKS_DIR)/view_check.py --label "views cpr_tile" $(VIEW_ARGS) --top cpr_tile \
	  --views $(TILE_VIEWS) --def $(TILE_BUILD)/final.def \
	  --libs ss $(SS_LIBS) --libs tt $(TT_LIBS) --libs ff $(FF_LIBS) --work $(CHECKS_BUILD)/views_tile

# The top's model was written with the tiles as their Liberty view, so its flat side holds them
# the same way and the comparison rests on that view.
check-views-top:
	@$(PYTHON) $(CHECKS_DIR)/view_check.py --label "views cpr_top" $(VIEW_ARGS) --top cpr_top \
	  --views $(TOP_VIEWS) --def $(CHECK_TOP_DEF) \
	  --note "The flat side holds cpr_tile as its Liberty view at each corner, as the model does." \
	  $(foreach corner,ss tt ff,--libs $(corner) $(call CORNER_LIBS,$(corner),$(SS_LIBS),$(TT_LIBS),$(FF_LIBS)) \
	    $(call TOP_TILE_LIB,$(corner)) $(TOP_SRAM_VIEW)) \
	  --work $(CHECKS_BUILD)/views_top

# power at TT by group on the workload of the sign-off run; any layout can take the activity
# of an older run
POWER_SESSION := $(CHECKS_DIR)/power_groups.tcl
POWER_READER := $(CHECKS_DIR)/power_groups.py
POWER_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
POWER_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
POWER_TILE_LIBS ?= $(TT_LIBS)
POWER_TILE_ACTIVITY ?= $(SIGNOFF_OUT)/cpr_tile/activity/activity.tcl
POWER_TILE_REPORT ?= $(SIGNOFF_OUT)/cpr_tile/report.json
POWER_TILE_OUT ?= $(CHECKS_BUILD)/power_groups_tile
POWER_TILE_SDC := $(TILE_SDC)
POWER_TILE_DESIGN := cpr_tile
POWER_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
POWER_TOP_LIBS ?= $(TT_LIBS) $(call TOP_TILE_LIB,tt) $(TOP_SRAM_VIEW)
POWER_TOP_ACTIVITY ?= $(SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/activity/activity.tcl
POWER_TOP_REPORT ?= $(SIGNOFF_OUT)/$(CHECK_TOP_SIGNOFF)/report.json
POWER_TOP_OUT ?= $(CHECKS_BUILD)/power_groups_top
POWER_TOP_SDC := $(TOP_SDC)
POWER_TOP_DESIGN := cpr_top
POWER_TOP_TAKEN_SPARES ?= $(TOP_TAKEN_SPARES)
# The tiles count with the tile's own groups, as sign-off counts them with the tile's own run.
POWER_TOP_MACROS = --block cpr_tile=$(POWER_TILE_OUT)/groups.json --config signoff/$(CHECK_TOP_SIGNOFF).toml

.PHONY: power-groups-tile power-groups-top

# the project check: the groups of both levels, with any taken spares as logic
check-power-groups: power-groups-top

power-groups-tile: POWER_LEVEL = TILE
power-groups-top: POWER_LEVEL = TOP
power-groups-top: power-groups-tile

power-groups-tile power-groups-top:
	@mkdir -p $(POWER_$(POWER_LEVEL)_OUT)
	@LAYOUT_DB=$(POWER_$(POWER_LEVEL)_DB) LAYOUT_SPEF=$(POWER_$(POWER_LEVEL)_SPEF) \
	  LAYOUT_LIBS='$(POWER_$(POWER_LEVEL)_LIBS)' LAYOUT_SDC=$(POWER_$(POWER_LEVEL)_SDC) \
	  ACTIVITY_FILE=$(POWER_$(POWER_LEVEL)_ACTIVITY) POWER_PREFIX=$(POWER_$(POWER_LEVEL)_OUT)/power \
	  POWER_TAKEN_SPARES=$(POWER_$(POWER_LEVEL)_TAKEN_SPARES) \
	  $(LAYOUT) $(POWER_SESSION) > $(POWER_$(POWER_LEVEL)_OUT)/power.log 2>&1 \
	  || { tail -20 $(POWER_$(POWER_LEVEL)_OUT)/power.log; \
	  echo "FAIL power groups $(POWER_$(POWER_LEVEL)_DESIGN): the layout session failed"; exit 1; }
	@$(PYTHON) $(POWER_READER) --label "power groups $(POWER_$(POWER_LEVEL)_DESIGN)" \
	  --design $(POWER_$(POWER_LEVEL)_DESIGN) --data $(POWER_$(POWER_LEVEL)_OUT)/power \
	  --signoff-report $(POWER_$(POWER_LEVEL)_REPORT) --json $(POWER_$(POWER_LEVEL)_OUT)/groups.json \
	  $(POWER_$(POWER_LEVEL)_MACROS) $(if $(POWER_$(POWER_LEVEL)_TAKEN_SPARES),--taken $(POWER_$(POWER_LEVEL)_TAKEN_SPARES)) \
	  > $(POWER_$(POWER_LEVEL)_OUT)/groups.txt; \
	  status=$$?; cat $(POWER_$(POWER_LEVEL)_OUT)/groups.txt; exit $$status

# crosstalk on the routed database of each level under the layout tool's coupling model, setup
# at SS and hold at FF: the project's bar is 0 ps under coupling, with the plain floors kept. The
# top is timed with the tile's views made under the same model.
CROSSTALK_SESSION := $(CHECKS_DIR)/crosstalk.tcl
CROSSTALK_READER := $(CHECKS_DIR)/crosstalk.py
CROSSTALK_ARGS = --setup-floor 10 --hold-floor 5 --bar 0 --tolerance 0.5
CROSSTALK_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
CROSSTALK_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
CROSSTALK_TILE_SDC := constraints/cpr_tile.func.sdc
CROSSTALK_TILE_SS_LIBS = $(SS_LIBS)
CROSSTALK_TILE_FF_LIBS = $(FF_LIBS)
CROSSTALK_TILE_OUT ?= $(CHECKS_BUILD)/crosstalk_tile
CROSSTALK_TILE_DESIGN := cpr_tile
CROSSTALK_TILE_BOUNDARY := the tile's ports
CROSSTALK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CROSSTALK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CROSSTALK_TOP_SDC := constraints/cpr_top.func.sdc
CROSSTALK_TOP_SS_LIBS = $(SS_LIBS) $(TILE_SS_XT_LIB) $(TOP_SRAM_VIEW)
CROSSTALK_TOP_FF_LIBS = $(FF_LIBS) $(TILE_FF_XT_LIB) $(TOP_SRAM_VIEW)
CROSSTALK_TOP_OUT ?= $(CHECKS_BUILD)/crosstalk_top
CROSSTALK_TOP_DESIGN := cpr_top
CROSSTALK_TOP_BOUNDARY := the tiles' pins, with the tile's views under coupling

.PHONY: crosstalk crosstalk-tile crosstalk-top check-crosstalk

crosstalk: crosstalk-tile crosstalk-top

# the project check: both levels are analysed, and it fails if either does
check-crosstalk:
	@failed=0; for level in tile top; do \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) crosstalk-$$level || failed=1; \
	done; exit $$failed

crosstalk-tile: CROSSTALK_LEVEL = TILE
crosstalk-top: CROSSTALK_LEVEL = TOP

crosstalk-tile crosstalk-top:
	@rm -rf $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)
	@mkdir -p $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)
	@for corner in ss ff; do \
	  if [ $$corner = ss ]; then side=max; libs='$(CROSSTALK_$(CROSSTALK_LEVEL)_SS_LIBS)'; \
	  else side=min; libs='$(CROSSTALK_$(CROSSTALK_LEVEL)_FF_LIBS)'; fi; \
	  LAYOUT_DB=$(CROSSTALK_$(CROSSTALK_LEVEL)_DB) LAYOUT_SPEF=$(CROSSTALK_$(CROSSTALK_LEVEL)_SPEF) \
	    LAYOUT_SDC=$(CROSSTALK_$(CROSSTALK_LEVEL)_SDC) LAYOUT_LIBS="$$libs" \
	    CROSSTALK_HOOK=$(LAYOUT_CROSSTALK_HOOK) CROSSTALK_SIDE=$$side \
	    CROSSTALK_PREFIX=$(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/$$corner \
	    $(TIMED) $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/$$corner.log $(LAYOUT) $(CROSSTALK_SESSION) \
	    > $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/$$corner.log 2>&1 \
	    || { tail -20 $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/$$corner.log; \
	    echo "FAIL crosstalk $(CROSSTALK_$(CROSSTALK_LEVEL)_DESIGN): the layout session at $$corner failed"; exit 1; }; \
	done
	@$(PYTHON) $(CROSSTALK_READER) --label "crosstalk $(CROSSTALK_$(CROSSTALK_LEVEL)_DESIGN)" $(CROSSTALK_ARGS) \
	  --boundary "$(CROSSTALK_$(CROSSTALK_LEVEL)_BOUNDARY)" \
	  --pending signoff/pending --key crosstalk-$(CROSSTALK_$(CROSSTALK_LEVEL)_DESIGN) \
	  --setup $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/ss --hold $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/ff \
	  > $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/summary.txt; \
	  status=$$?; cat $(CROSSTALK_$(CROSSTALK_LEVEL)_OUT)/summary.txt; exit $$status

# Two runs of the top's bench that its twelve sign-off runs leave no room for: the model's case
# votes, and WEAK through its wrap, 65,536 weak pilots (4.2 million cycles, about four minutes).
LONG_RUNS := votes weak_wrap
LONG_RUNS_BUILD := $(CHECKS_BUILD)/long_runs
.PHONY: check-long-runs

check-long-runs:
	@rm -rf $(LONG_RUNS_BUILD)
	@mkdir -p $(LONG_RUNS_BUILD)
	@$(PYTHON) model/cpr_stimulus.py --case votes --out $(LONG_RUNS_BUILD)/tests/cases > /dev/null
	@$(PYTHON) $(CHECKS_DIR)/cell_models.py --kit $(CELL_MODEL_DIR) --out $(LONG_RUNS_BUILD)/cells.v \
	  $(TOP_RTL) > /dev/null
	@{ echo $(LONG_RUNS_BUILD)/cells.v; ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v; \
	  for file in $(TOP_RTL) $(SRAM_MODEL) tb/cpr_top_tb.sv; do echo $(CURDIR)/$$file; done; } \
	  > $(LONG_RUNS_BUILD)/files.f
	@failed=0; for run in $(LONG_RUNS); do \
	  (cd $(LONG_RUNS_BUILD) && $(CURDIR)/$(SIMULATE_RUN) $(LONG_RUNS_BUILD)/files.f cpr_top_tb \
	    +test=$$run) > $(LONG_RUNS_BUILD)/$$run.log 2>&1; \
	  if grep -q 'BENCH PASS' $(LONG_RUNS_BUILD)/$$run.log; then \
	    echo "PASS bench cpr_top +test=$$run: $$(grep summary: $(LONG_RUNS_BUILD)/$$run.log)"; \
	  else tail -5 $(LONG_RUNS_BUILD)/$$run.log; echo "FAIL bench cpr_top +test=$$run"; failed=1; fi; \
	done; exit $$failed
