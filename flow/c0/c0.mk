# Derivative C0: B0's RTL, constraints and flow on the compact outline

C0_FLOW_BUILD := $(abspath $(BUILD)/c0/flow)
C0_FLOW_RESULTS := $(C0_FLOW_BUILD)/results/ihp-sg13g2/lpc/base
C0_CONFIG := $(abspath flow/c0/config.mk)
C0_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(C0_FLOW_BUILD) FLOW_CORES=8 \
  FLOW_CONFIG=$(C0_CONFIG) FLOW_CONFIG_FILES="$(abspath flow/config.mk) $(B0_CONFIG) $(C0_CONFIG)" \
  FLOW_SDC=$(B0_SDC) FLOW_STEP_DIR="$(abspath flow/b0) $(abspath flow/c0)" \
  FLOW_FLOORPLAN_FILES="$(abspath views/a0/lpc.lef) $(abspath flow/c0/pin_map.py)" \
  LPC_RTL_FILES="$(abspath $(B0_RTL))"

.PHONY: c0-flow c0-synth c0-floorplan c0-place c0-cts c0-route c0-final

c0-flow: c0-final

c0-synth c0-floorplan c0-place c0-cts c0-route c0-final: b0-rtl
	$(C0_FLOW) $(@:c0-%=%)
