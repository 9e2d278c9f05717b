# Hold ECO on the routed database, written as a flow variant of its own

ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT ?= $(abspath $(ECO_FLOW)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lpc/base

ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_BUILD ?= $(FLOW_BUILD)
ECO_VARIANT ?= eco
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/lpc/$(ECO_VARIANT)
ECO_WORK = $(ECO_BUILD)/eco/$(ECO_VARIANT)
ECO_MODES ?= func shift
# Repair sees one mode, since OpenSTA crashed (ORD-2018) on the SDC's reference pins with both modes
# in one session. The other mode is checked afterwards.
ECO_REPAIR_MODE ?= func
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.1
ECO_THREADS ?= 8

ECO_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ECO_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(ECO_SRAMS),$(ECO_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
ECO_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(ECO_SRAMS),$(ECO_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_FLOW)/config.mk \
  WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

# One openroad session: eco_run STEP DATABASE SPEF_STEM MODE CORNERS LABEL LOG
eco_run = ECO_STEP=$(1) ECO_ODB=$(2) ECO_SPEF_STEM=$(3) SIGNOFF_MODE=$(4) ECO_CORNERS="$(5)" ECO_LABEL=$(6) \
  ECO_SDC=$(ECO_FLOW)/constraints/lpc_$(4).sdc ECO_WORK=$(ECO_WORK) ECO_RESULTS=$(ECO_RESULTS) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_DIR=$(ECO_FLOW) \
  SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit $(ECO_FLOW)/eco.tcl > $(ECO_WORK)/$(7).log 2>&1 \
  || { tail -20 $(ECO_WORK)/$(7).log; exit 1; }; grep '^eco ' $(ECO_WORK)/$(7).log

# Slack of every mode and corner, one session each: eco_check DATABASE SPEF_STEM LABEL
eco_check = for mode in $(ECO_MODES); do for corner in slow fast; do \
  $(call eco_run,check,$(1),$(2),$$mode,$$corner,$(3),$(3)_$${mode}_$$corner); done; done

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# parasitics and timing of the source
$(ECO_WORK)/source.spef: $(ECO_SOURCE)/6_final.odb
	mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	$(call eco_run,extract,$<,,func,,source,extract)
	$(call eco_check,$<,$(ECO_WORK)/source,before)

# repair, placement of the new cells, routing and fill
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/source.spef $(ECO_FLOW)/eco.tcl
	$(call eco_run,repair,$(ECO_SOURCE)/6_final.odb,$(ECO_WORK)/source,$(ECO_REPAIR_MODE),slow fast,repair,repair)
	$(call eco_check,$@,$(ECO_WORK)/after,after)
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# final database, netlist, SPEF and GDS by the stock steps
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
