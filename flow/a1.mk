# Revision A1, a metal-only respin of the routed A0 database, written as a flow variant of its own

RESPIN_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RESPIN_ROOT := $(abspath $(RESPIN_FLOW)/..)
RESPIN_SOURCE ?= $(RESPIN_ROOT)/build/flow/results/ihp-sg13g2/lpc/eco
RESPIN_BUILD ?= $(RESPIN_ROOT)/build/flow
RESPIN_VARIANT ?= a1
RESPIN_THREADS ?= 4
RESPIN_RESULTS = $(RESPIN_BUILD)/results/ihp-sg13g2/lpc/$(RESPIN_VARIANT)
RESPIN_WORK = $(RESPIN_BUILD)/respin/$(RESPIN_VARIANT)

.PHONY: a1
a1: $(RESPIN_RESULTS)/6_final.gds

# The stock final steps write the GDS last, so it stands for A0's whole result folder.
$(RESPIN_RESULTS)/6_1_fill.odb: $(RESPIN_SOURCE)/6_final.gds $(RESPIN_FLOW)/a1_respin.tcl $(RESPIN_FLOW)/a1_connect.tcl \
  $(RESPIN_FLOW)/route_diodes.tcl
	mkdir -p $(RESPIN_WORK) $(RESPIN_RESULTS)
	RESPIN_SOURCE=$(RESPIN_SOURCE) RESPIN_RESULTS=$(RESPIN_RESULTS) RESPIN_WORK=$(RESPIN_WORK) FLOW_DIR=$(RESPIN_FLOW) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_splash -no_init -threads $(RESPIN_THREADS) -exit $(RESPIN_FLOW)/a1_respin.tcl \
	  > $(RESPIN_WORK)/respin.log 2>&1 || { tail -40 $(RESPIN_WORK)/respin.log; exit 1; }
	grep '^a1 ' $(RESPIN_WORK)/respin.log
	cp $(RESPIN_SOURCE)/6_final.sdc $(RESPIN_RESULTS)/6_1_fill.sdc

# final database, netlist, SPEF and GDS by the stock steps
$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RESPIN_FLOW)/config.mk \
	  WORK_HOME=$(RESPIN_BUILD) FLOW_VARIANT=$(RESPIN_VARIANT) NUM_CORES=$(RESPIN_THREADS) do-6_report do-gds
