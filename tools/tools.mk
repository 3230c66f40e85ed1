# synthesis, layout, simulation and equivalence tools of the flow
ifndef TOOLS_MK
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# every layout and synthesis run uses the same thread count, so results repeat exactly
FLOW_THREADS ?= 5

TOOLS_DIR := $(patsubst %/,%,$(dir $(TOOLS_MK)))

# wall time and peak memory of a step, appended to its log
TIMED = /usr/bin/time -f '%e s elapsed, %M KB peak' --append --output

# synthesis of one level, from target-specific SYNTH_* variables
define SYNTHESIZE
mkdir -p $(SYNTH_OUT)
SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_OUT)' SYNTH_SOURCES='$(SYNTH_SOURCES)' \
SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(SYNTH_LIBS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' SYNTH_THREADS=$(FLOW_THREADS) \
SYNTH_POWER_WEIGHT='$(SYNTH_POWER_WEIGHT)' SYNTH_ACTIVITY='$(SYNTH_ACTIVITY)' \
SYNTH_ACTIVITY_SCOPE='$(SYNTH_ACTIVITY_SCOPE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
$(TIMED) $(SYNTH_OUT)/synth.log $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
grep -h 'FLOW-040' $(SYNTH_OUT)/synth.log
endef

# a layout session on one script, which takes its inputs from the environment
LAYOUT = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)

# ORFS with the layout tool in place of openroad
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

# tree builder options of a level: $(call layout_cts_args,MAX_SKEW)
# The layout tool's tree builder spends skew on data paths unless -max_skew bounds it.
layout_cts_args = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $(1)'

# stage hook that turns off the repairs against crosstalk (see the hook)
LAYOUT_NOISE_HOOK := $(abspath $(TOOLS_DIR)/noise_cures_off.tcl)

# timing states of the crosstalk analysis: plain, and the coupling model without and with
# crosstalk (see the hook)
LAYOUT_CROSSTALK_HOOK := $(abspath $(TOOLS_DIR)/crosstalk_hook.tcl)

# overflow and fullest area of a global route, from its stage log: $(call route_congestion,LOG)
route_congestion = grep -h -E 'GRT-9011|GRT-9038.*Overflow:' $(1) | tail -2

# equivalence of a netlist with the RTL, from target-specific EQ_* variables
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real
# path of EQ_DIR with the inputs one folder below.
define EQUIVALENCE
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
$(GATESYN) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) -o $(EQ_DIR)/in/reference.v $(EQ_SOURCES) \
  > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
$(if $(EQ_HINTS),cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints)
@{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(EQ_TOP)"; \
  echo "verilog_design2_top: $(EQ_TOP)"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]"; \
  $(if $(EQ_CONSTANTS),echo "constants: {$(EQ_CONSTANTS)}";) \
  $(if $(EQ_EXTRA),echo "$(EQ_EXTRA)";) \
  $(if $(EQ_HINTS),echo "hints: ['in/hints']";) \
  echo "report_json: report.json"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; } > $(EQ_DIR)/job.yaml
cd "$$(realpath $(EQ_DIR))" && $(TIMED) eqcheck.log $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
  || { tail -30 eqcheck.log; exit 1; }
tail -3 $(EQ_DIR)/eqcheck.log
endef

EQ_BUDGET_S ?= 3600
comma := ,
space := $(empty) $(empty)

endif
