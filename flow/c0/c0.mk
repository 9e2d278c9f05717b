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

# Register skew and setup ECO on the routed database into the variant skew: up to three skew
# passes of flow/c0/skew_eco.tcl, each extracted by the hold ECO's own step for the next, and a
# setup pass. A pass that finds nothing to do keeps its database.
C0_SKEW_WORK := $(C0_FLOW_BUILD)/eco/skew
C0_SKEW_RESULTS := $(C0_FLOW_BUILD)/results/ihp-sg13g2/lpc/skew
C0_SKEW_LOGS := $(C0_FLOW_BUILD)/logs/ihp-sg13g2/lpc/skew
C0_SKEW_WINDOW ?= 0.44
C0_SETUP_SLEW ?= 0.6
C0_SKEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(C0_CONFIG) \
  WORK_HOME=$(C0_FLOW_BUILD) FLOW_VARIANT=skew NUM_CORES=8

# c0_skew_session SCRIPT STEP DATABASE SPEF_STEM LABEL
c0_skew_session = ECO_STEP=$(2) ECO_ODB=$(3) ECO_SPEF_STEM=$(4) ECO_LABEL=$(5) ECO_WORK=$(C0_SKEW_WORK) \
  SIGNOFF_MODE=func ECO_CORNERS=slow \
  ECO_SDC=$(B0_SDC) LPC_SKEW_WINDOW=$(C0_SKEW_WINDOW) LPC_SETUP_SLEW=$(C0_SETUP_SLEW) \
  $(C0_SKEW_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)_$(5) > /dev/null \
  || { tail -20 $(C0_SKEW_LOGS)/$(2)_$(5).log; exit 1; }

# c0_skew_pass FROM TO: one pass, extracted unless it kept its source with the source's SPEF
define c0_skew_pass
$(C0_SKEW_WORK)/$(2).odb: $(C0_SKEW_WORK)/$(1).odb $(abspath flow/c0/skew_eco.tcl flow/route_diodes.tcl)
	$$(call c0_skew_session,$(abspath flow/c0/skew_eco.tcl),pass,$$<,$(C0_SKEW_WORK)/$(1),$(2))
	grep '^skew ' $(C0_SKEW_LOGS)/pass_$(2).log
	test -f $(C0_SKEW_WORK)/$(2).slow.spef -a ! $(C0_SKEW_WORK)/$(2).slow.spef -ot $$@ \
	  || $$(call c0_skew_session,$(abspath flow/eco.tcl),extract,$$@,,$(2))
endef

$(C0_SKEW_WORK)/pass0.odb: $(C0_FLOW_RESULTS)/6_final.odb
	mkdir -p $(C0_SKEW_WORK)
	cp $< $@
	mkdir -p $(C0_SKEW_RESULTS) $(C0_SKEW_LOGS)
	$(call c0_skew_session,$(abspath flow/eco.tcl),extract,$@,,pass0)

$(eval $(call c0_skew_pass,pass0,pass1))
$(eval $(call c0_skew_pass,pass1,pass2))
$(eval $(call c0_skew_pass,pass2,pass3))

# setup pass at the slow corner once the clock is final
$(C0_SKEW_WORK)/setup.odb: $(C0_SKEW_WORK)/pass3.odb $(abspath flow/c0/skew_eco.tcl flow/route_diodes.tcl)
	$(call c0_skew_session,$(abspath flow/c0/skew_eco.tcl),setup,$<,$(C0_SKEW_WORK)/pass3,setup)
	grep '^setup ' $(C0_SKEW_LOGS)/setup_setup.log

$(C0_SKEW_RESULTS)/6_final.odb: $(C0_SKEW_WORK)/setup.odb
	mkdir -p $(@D)
	cp $(C0_FLOW_RESULTS)/6_final.sdc $(C0_FLOW_RESULTS)/1_2_yosys.v $(@D)/
	cp $< $@

# The passes are judged by date after the flow has run, so they are made in a make of their own.
.PHONY: c0-skew
c0-skew: c0-final
	$(MAKE) --no-print-directory $(C0_SKEW_RESULTS)/6_final.odb

# Hold ECO into the variant eco, as for A0 and B0, on the skew ECO's database
c0-eco: c0-skew
	$(MAKE) --no-print-directory -f flow/eco.mk FLOW_BUILD=$(C0_FLOW_BUILD) ECO_THREADS=8 \
	  ECO_CONFIG=$(C0_CONFIG) ECO_SDC_func=$(B0_SDC) ECO_SOURCE=$(C0_SKEW_RESULTS) eco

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
