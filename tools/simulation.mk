# the simulator of the project's own checks: $(SIMULATE_RUN) FILES.f TOP [PLUSARGS]
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

export POPPY
SIMULATE_RUN = $(TOOLS_DIR)/simulate.sh
# option of a run that also dumps every signal: $(call simulate_dump,FILE)
simulate_dump = -vcd $(1)
