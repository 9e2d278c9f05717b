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

.PHONY: c0-eco c0-cts-report c0-ir-sources

# Hold ECO on the routed database into the variant eco, as for A0 and B0
c0-eco: c0-final
	$(MAKE) --no-print-directory -f flow/eco.mk FLOW_BUILD=$(C0_FLOW_BUILD) ECO_THREADS=8 \
	  ECO_CONFIG=$(C0_CONFIG) ECO_SDC_func=$(B0_SDC) eco

# C0's tree at both corners, one corner a session
c0-cts-report:
	mkdir -p $(C0_FLOW_BUILD)/report
	for corner in slow fast; do \
	  LPC_TREE_CORNER=$$corner LPC_TREE_ODB=$(C0_FLOW_RESULTS)/4_cts.odb LPC_TREE_FLOW=$(abspath flow) \
	    LPC_TREE_REPORT=$(C0_FLOW_BUILD)/report/tree_$$corner.rpt LPC_SDC_FILE=$(B0_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -threads 2 -exit flow/b0/tree_report.tcl > $(C0_FLOW_BUILD)/report/tree_$$corner.log 2>&1 || exit 1; \
	done
	grep -h "TREE REPORT" $(C0_FLOW_BUILD)/report/tree_*.rpt

# C0's IR feed points from its routed grid, committed as C0's power file
c0-ir-sources: c0-eco
	openroad -python -no_init -exit scripts/ir_sources.py --odb $(C0_FLOW_BUILD)/results/ihp-sg13g2/lpc/eco/6_final.odb \
	  --out signoff/lpc_c0.power.toml
